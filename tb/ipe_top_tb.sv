// Naos-IPE top-level testbench

package ipe_tb_pkg;

  localparam int MONTHS = 16;
  localparam int PRICE_LIMIT = 134217727;
  localparam int BID = 0;
  localparam int OFFER = 1;

  typedef struct {
    int price;
    int unsigned qty;
    bit present;
  } side_t;

  typedef struct {
    int a;
    int b;
    side_t side[2];
  } quote_t;

  typedef struct {
    int price;
    int unsigned qty;
    bit present;
    bit [15:0] visited;
    int pred;
  } state_t;

  // The offer fields of a beat lie 57 bits above the bid fields
  localparam int SIDE_BITS = 57;

  function automatic quote_t decode_md(logic [127:0] word);
    quote_t quote;
    for (int s = 0; s < 2; s++) begin
      quote.side[s].price = word[SIDE_BITS * s +: 32];
      quote.side[s].qty = word[SIDE_BITS * s + 32 +: 24];
      quote.side[s].present = word[SIDE_BITS * s + 56];
    end
    quote.a = word[117:114];
    quote.b = word[121:118];
    return quote;
  endfunction

  function automatic logic [127:0] encode_md(quote_t quote);
    logic [127:0] word;
    word = '0;
    for (int s = 0; s < 2; s++) begin
      word[SIDE_BITS * s +: 32] = quote.side[s].price;
      word[SIDE_BITS * s + 32 +: 24] = quote.side[s].qty[23:0];
      word[SIDE_BITS * s + 56] = quote.side[s].present;
    end
    word[117:114] = quote.a[3:0];
    word[121:118] = quote.b[3:0];
    return word;
  endfunction

  function automatic bit in_range(quote_t quote);
    if (quote.a >= MONTHS || quote.b >= MONTHS)
      return 0;
    for (int s = 0; s < 2; s++) begin
      if (quote.side[s].present && (quote.side[s].price > PRICE_LIMIT || quote.side[s].price < -PRICE_LIMIT))
        return 0;
    end
    return 1;
  endfunction

  // Swap a (b,a) quote into (a,b) with its sides negated and exchanged
  function automatic quote_t canonical(quote_t quote);
    quote_t result;
    if (quote.a <= quote.b)
      return quote;
    result.a = quote.b;
    result.b = quote.a;
    for (int s = 0; s < 2; s++) begin
      result.side[s].price = -quote.side[1 - s].price;
      result.side[s].qty = quote.side[1 - s].qty;
      result.side[s].present = quote.side[1 - s].present;
    end
    return result;
  endfunction

  function automatic bit better(state_t candidate, state_t current, int s);
    if (candidate.present != current.present)
      return candidate.present;
    if (!candidate.present)
      return 0;
    if (candidate.price != current.price)
      return (s == BID) ? (candidate.price > current.price) : (candidate.price < current.price);
    if (candidate.qty != current.qty)
      return candidate.qty > current.qty;
    return candidate.pred < current.pred;
  endfunction

  class reference_engine;
    quote_t book[256];
    bit book_valid[256];
    side_t entry[2][MONTHS][MONTHS];
    state_t implied[2][MONTHS];
    state_t incl[2][MONTHS];
    state_t records[4][2][MONTHS];
    int sweeps;
    int legs[4];
    int size;
    string chain_error;

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < 256; w++)
        book_valid[w] = 0;
      sweeps = 1;
    endfunction

    function void store(quote_t quote);
      book[16 * quote.a + quote.b] = quote;
      book_valid[16 * quote.a + quote.b] = 1;
    endfunction

    function void relax(int n);
      state_t empty;
      state_t record;
      state_t candidate;
      side_t leg;
      quote_t quote;

      empty.price = 0;
      empty.qty = 0;
      empty.present = 0;
      empty.visited = 0;
      empty.pred = 0;
      sweeps = n;

      // Orient every stored pair toward both of its months
      for (int k = 0; k < MONTHS; k++)
        for (int m = 0; m < MONTHS; m++)
          for (int s = 0; s < 2; s++) begin
            entry[s][k][m].price = 0;
            entry[s][k][m].qty = 0;
            entry[s][k][m].present = 0;
          end
      for (int w = 0; w < 256; w++) begin
        if (!book_valid[w])
          continue;
        quote = book[w];
        for (int s = 0; s < 2; s++) begin
          entry[s][quote.a][quote.b] = quote.side[s];
          if (quote.a != quote.b) begin
            entry[s][quote.b][quote.a].price = -quote.side[1 - s].price;
            entry[s][quote.b][quote.a].qty = quote.side[1 - s].qty;
            entry[s][quote.b][quote.a].present = quote.side[1 - s].present;
          end
        end
      end

      // Load the outrights
      for (int k = 0; k < MONTHS; k++)
        for (int s = 0; s < 2; s++) begin
          implied[s][k] = empty;
          incl[s][k] = empty;
          if (entry[s][k][k].present) begin
            incl[s][k].price = entry[s][k][k].price;
            incl[s][k].qty = entry[s][k][k].qty;
            incl[s][k].present = 1;
            incl[s][k].visited = 16'(1) << k;
            incl[s][k].pred = k;
          end
        end

      // Run the sweeps on snapshots of the records
      for (int sweep = 1; sweep <= n; sweep++) begin
        for (int s = 0; s < 2; s++)
          for (int m = 0; m < MONTHS; m++)
            records[sweep][s][m] = incl[s][m];
        for (int k = 0; k < MONTHS; k++)
          for (int m = 0; m < MONTHS; m++) begin
            if (m == k)
              continue;
            for (int s = 0; s < 2; s++) begin
              record = records[sweep][s][m];
              leg = entry[s][k][m];
              if (!record.present || !leg.present || record.visited[k])
                continue;
              candidate.price = record.price + leg.price;
              candidate.qty = (record.qty < leg.qty) ? record.qty : leg.qty;
              candidate.present = 1;
              candidate.visited = record.visited | (16'(1) << k);
              candidate.pred = m;
              if (better(candidate, implied[s][k], s))
                implied[s][k] = candidate;
              if (better(candidate, incl[s][k], s))
                incl[s][k] = candidate;
            end
          end
      end
    endfunction

    // Walk the per-sweep tables and check the walk against the visited mask
    function bit chain(int month, int s);
      state_t state;
      bit [15:0] mask;
      state = implied[s][month];
      chain_error = "";
      size = 0;
      for (int i = 0; i < 4; i++)
        legs[i] = 0;
      if (!state.present)
        return 1;
      size = $countones(state.visited);
      if (size < 2 || size > sweeps + 1) begin
        chain_error = $sformatf("mask %04h has %0d months after %0d sweeps", state.visited, size, sweeps);
        return 0;
      end
      legs[0] = month;
      legs[1] = state.pred;
      for (int i = 2; i < size; i++)
        legs[i] = records[size - i + 1][s][legs[i - 1]].pred;
      mask = 0;
      for (int i = 0; i < size; i++)
        mask |= 16'(1) << legs[i];
      if (mask != state.visited) begin
        chain_error = $sformatf("walk %s against mask %04h", chain_text(), state.visited);
        return 0;
      end
      if (records[1][s][legs[size - 1]].pred != legs[size - 1] || records[1][s][legs[size - 1]].visited != 16'(1) << legs[size - 1]) begin
        chain_error = $sformatf("walk %s does not end at an outright", chain_text());
        return 0;
      end
      return 1;
    endfunction

    function string chain_text();
      string text;
      text = "";
      for (int i = 0; i < size; i++)
        text = (i == 0) ? $sformatf("%0d", legs[i]) : $sformatf("%s,%0d", text, legs[i]);
      return text;
    endfunction

    function logic [63:0] path_word(int month, int s);
      logic [63:0] word;
      word = '0;
      if (!implied[s][month].present)
        return word;
      void'(chain(month, s));
      word[2:0] = size[2:0];
      for (int i = 0; i < size; i++)
        word[8 + 4 * i +: 4] = legs[i][3:0];
      word[63:32] = implied[s][month].price;
      return word;
    endfunction

    function logic [127:0] month_beat(int month);
      logic [127:0] word;
      state_t state;
      word = '0;
      for (int s = 0; s < 2; s++) begin
        state = implied[s][month];
        if (state.present) begin
          word[SIDE_BITS * s +: 32] = state.price;
          word[SIDE_BITS * s + 32 +: 24] = state.qty[23:0];
          word[SIDE_BITS * s + 56] = 1'b1;
          word[118 + 4 * s +: 4] = state.pred[3:0];
        end
      end
      word[117:114] = month[3:0];
      word[127:126] = 2'b10;
      return word;
    endfunction
  endclass

endpackage

module ipe_top_tb;
  import ipe_tb_pkg::*;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] RECOMPUTES = 16'h0003;
  localparam logic [15:0] TAKEN = 16'h0004;
  localparam logic [15:0] REJECTED = 16'h0005;
  localparam logic [15:0] LAST_CUT = 16'h0006;
  localparam logic [15:0] EDGE_WINDOW = 16'h1000;
  localparam logic [15:0] BID_PATH_WINDOW = 16'h2000;
  localparam logic [15:0] OFFER_PATH_WINDOW = 16'h2200;

  // A quote may wait in the pair buffer for up to one recompute before it reaches the edge table, so a
  // window read may show any quote on its pair that was taken less than this many cycles before the request.
  localparam int EDGE_MARGIN_CYCLES = 160;

  // Register read of the edge table while the update lane is fully booked, in reg_clk cycles from the
  // edge that raises reg_req to the edge that samples reg_ack: 1 for the port to take the request,
  // 1 for the core synchronizer (3 core cycles), 4 for the core access (at most 7 cycles of waiting for
  // a slot s mod 8 = 7 plus read, capture and ack_level, under 20 core cycles), 3 for the acknowledge
  // synchronizer and 1 for reg_ack.
  localparam int EDGE_ACK_BOUND = 10;

  localparam int REG_TIMEOUT = 400;
  localparam int REG_MIN_ACK = 4;

  typedef struct {
    bit valid;
    logic [127:0] data;
  } md_item_t;

  typedef struct {
    int pair;
    int number;
    longint cycle;
    logic [127:0] word;
  } accepted_t;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [114:0] scan_in;
  wire [114:0] scan_out;
  logic md_valid;
  wire md_ready;
  logic [127:0] md_data;
  wire ib_valid;
  logic ib_ready;
  wire [127:0] ib_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  wire reg_ack;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;

  ipe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .md_valid(md_valid),
    .md_ready(md_ready),
    .md_data(md_data),
    .ib_valid(ib_valid),
    .ib_ready(ib_ready),
    .ib_data(ib_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  string test_name = "";
  real period_ns = 1.0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int unsigned random_state = 32'h1234_5678;
  reference_engine reference = new();

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk runs at 5.0 ns with a phase that never meets a clk edge
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [127:0] quote_word(int a, int b, bit bid_present, int bid_price, int bid_qty,
                                              bit offer_present, int offer_price, int offer_qty);
    quote_t quote;
    quote.a = a;
    quote.b = b;
    quote.side[BID].price = bid_price;
    quote.side[BID].qty = bid_qty;
    quote.side[BID].present = bid_present;
    quote.side[OFFER].price = offer_price;
    quote.side[OFFER].qty = offer_qty;
    quote.side[OFFER].present = offer_present;
    return encode_md(quote);
  endfunction

  // Market-data driver
  md_item_t md_queue[$];
  md_item_t md_item;

  always @(posedge clk) begin
    if (!md_valid || md_ready) begin
      if (md_queue.size() > 0) begin
        md_item = md_queue.pop_front();
        md_valid <= md_item.valid;
        md_data <= md_item.valid ? md_item.data : {random32(), random32(), random32(), random32()};
      end else begin
        md_valid <= 1'b0;
        md_data <= {random32(), random32(), random32(), random32()};
      end
    end
  end

  task automatic send(logic [127:0] word);
    md_item_t item;
    while (md_queue.size() >= 8)
      @(posedge clk);
    item.valid = 1'b1;
    item.data = word;
    md_queue.push_back(item);
  endtask

  task automatic send_quote(int a, int b, bit bid_present, int bid_price, int bid_qty,
                            bit offer_present, int offer_price, int offer_qty);
    send(quote_word(a, b, bid_present, bid_price, bid_qty, offer_present, offer_price, offer_qty));
  endtask

  task automatic send_idle(int cycles);
    md_item_t item;
    item.valid = 1'b0;
    item.data = '0;
    for (int i = 0; i < cycles; i++) begin
      while (md_queue.size() >= 8)
        @(posedge clk);
      md_queue.push_back(item);
    end
  endtask

  task automatic wait_sent();
    while (md_queue.size() > 0 || md_valid)
      @(posedge clk);
  endtask

  // Random traffic
  localparam int TRAFFIC_NORMAL = 0;
  localparam int TRAFFIC_TIES = 1;
  localparam int TRAFFIC_CROSSED = 2;
  localparam int TRAFFIC_RANGE = 3;
  localparam int TRAFFIC_FAR = 4;
  localparam int TRAFFIC_WIDE = 5;

  bit traffic_on = 0;
  int traffic_kind = TRAFFIC_NORMAL;
  int traffic_idle_percent = 0;
  int traffic_avoid_pair = -1;

  function automatic logic [127:0] random_quote(int kind);
    int a;
    int b;
    int base;
    int span;
    logic [127:0] word;
    bit [1:0] present;

    do begin
      a = random_range(0, MONTHS - 1);
      if (kind == TRAFFIC_FAR)
        b = random_range(0, MONTHS - 1);
      else
        b = (random_range(0, 99) < 30) ? a : random_range(0, MONTHS - 1);
    end while (16 * ((a < b) ? a : b) + ((a < b) ? b : a) == traffic_avoid_pair);
    present = (random_range(0, 99) < 85) ? 2'b11 : 2'(random32());

    case (kind)
      TRAFFIC_TIES: begin
        base = (a == b) ? 100 : 0;
        word = quote_word(a, b, present[0], base + random_range(-1, 0), random_range(1, 2),
                          present[1], base + random_range(0, 1), random_range(1, 2));
      end
      TRAFFIC_WIDE: begin
        span = (a == b) ? 1 << 25 : 1 << 24;
        word = quote_word(a, b, present[0], random_range(-span, span), random_range(1, 16777215),
                          present[1], random_range(-span, span), random_range(1, 16777215));
      end
      TRAFFIC_CROSSED: begin
        base = (a == b) ? 500 : random_range(-20, 20);
        word = quote_word(a, b, present[0], base + random_range(0, 15), random_range(1, 50),
                          present[1], base - random_range(0, 15), random_range(1, 50));
      end
      TRAFFIC_RANGE: begin
        span = random_range(0, 5);
        word = quote_word(a, b, present[0], (random32() % 2) ? PRICE_LIMIT - 2 + span : -PRICE_LIMIT + 2 - span,
                          random_range(1, 1000), present[1],
                          (random32() % 8 == 0) ? int'(random32()) : random_range(-PRICE_LIMIT, PRICE_LIMIT),
                          random_range(1, 1000));
      end
      default: begin
        base = (a == b) ? 10000 : random_range(-300, 300);
        span = random_range(0, 40);
        word = quote_word(a, b, present[0], base - span, random_range(1, 16777215),
                          present[1], base + random_range(0, 40), random_range(1, 1000));
      end
    endcase

    // Fill the ignored bits, which the engine must not store
    word[127:122] = 6'(random32());
    return word;
  endfunction

  always @(posedge clk) begin
    if (traffic_on && md_queue.size() < 4) begin
      md_item_t item;
      item.valid = (random_range(0, 99) >= traffic_idle_percent);
      item.data = random_quote(traffic_kind);
      md_queue.push_back(item);
    end
  end

  // Implied-book ready
  localparam int IB_HIGH = 0;
  localparam int IB_RANDOM = 1;
  localparam int IB_LOW = 2;
  int ib_mode = IB_HIGH;

  always @(posedge clk) begin
    case (ib_mode)
      IB_RANDOM: ib_ready <= random32() % 3 != 0;
      IB_LOW: ib_ready <= 1'b0;
      default: ib_ready <= 1'b1;
    endcase
  end

  // Scoreboard
  logic [127:0] taken_beats[$];
  longint taken_cycle[$];
  accepted_t accepted_log[$];
  int applied_count = 0;
  int rejected_count = 0;
  int burst_beat = 0;
  int expected_number = 1;
  int last_cut = 0;
  int last_header_n = 0;
  int bursts_done = 0;
  int headers_after_write = 0;
  bit new_sweeps_seen = 1;
  int sweeps_setting = 2;
  int sweeps_before = 2;
  logic [31:0] control_shadow = 32'h9;
  int header_cycles_since_reset = 0;
  longint header_cycles[$];
  longint last_header_cycle = 0;
  logic [127:0] expected_month[MONTHS];
  logic [63:0] expected_path[2][16][MONTHS];
  int expected_path_number[16];
  int burst_print_every = 1;
  int core_resets_seen = 0;
  longint first_take_after_reset = -1;
  longint release_cycle = 0;
  int reset_low_edges = 0;
  int since_release = 0;
  bit in_core_reset = 1;
  bit ib_was_held = 0;
  logic [127:0] ib_held_data;
  int md_stall_run = 0;
  int md_stall_longest = 0;
  longint md_offered = 0;
  longint md_taken_total = 0;

  function automatic int taken_count();
    return taken_beats.size();
  endfunction

  function automatic void clear_scoreboard();
    taken_beats.delete();
    taken_cycle.delete();
    accepted_log.delete();
    reference.clear();
    applied_count = 0;
    rejected_count = 0;
    burst_beat = 0;
    expected_number = 1;
    last_cut = 0;
    control_shadow = 32'h9;
    sweeps_setting = 2;
    sweeps_before = 2;
    last_header_n = 2;
    new_sweeps_seen = 1;
    for (int i = 0; i < 16; i++)
      expected_path_number[i] = -1;
    header_cycles.delete();
    first_take_after_reset = -1;
    ib_was_held = 0;
  endfunction

  function automatic void take_beat(logic [127:0] word);
    quote_t quote;
    accepted_t accepted;
    taken_beats.push_back(word);
    taken_cycle.push_back(cycle);
    if (first_take_after_reset < 0)
      first_take_after_reset = cycle;
    quote = decode_md(word);
    if (!in_range(quote)) begin
      rejected_count++;
      return;
    end
    quote = canonical(quote);
    accepted.pair = 16 * quote.a + quote.b;
    accepted.number = taken_beats.size();
    accepted.cycle = cycle;
    accepted.word = encode_md(quote);
    accepted_log.push_back(accepted);
  endfunction

  function automatic void check_sweeps(int n);
    if (n == sweeps_setting) begin
      new_sweeps_seen = 1;
      return;
    end
    if (!new_sweeps_seen && n == sweeps_before && headers_after_write < 5)
      return;
    fail($sformatf("header of recompute %0d has %0d sweeps, CONTROL gives %0d", expected_number, n, sweeps_setting));
  endfunction

  function automatic void take_header(logic [127:0] word);
    int cut;
    int number;
    int n;
    cut = word[31:0];
    number = word[63:32];
    n = word[65:64];
    if (word[127:126] != 2'b01)
      fail($sformatf("expected a header beat, got %032h", word));
    if (word[125:66] != '0)
      fail($sformatf("header bits [125:66] are not zero: %032h", word));
    if (number != expected_number)
      fail($sformatf("header names recompute %0d, expected %0d", number, expected_number));
    if (n < 1)
      fail($sformatf("header of recompute %0d has sweeps 0", number));
    if (cut < last_cut)
      fail($sformatf("cut of recompute %0d went back from %0d to %0d", number, last_cut, cut));
    if (cut > taken_count())
      fail($sformatf("cut %0d of recompute %0d is beyond the %0d beats taken", cut, number, taken_count()));
    check_sweeps(n);
    headers_after_write++;

    // Replay the beats of the cut and recompute
    while (applied_count < cut) begin
      quote_t quote;
      quote = decode_md(taken_beats[applied_count]);
      if (in_range(quote))
        reference.store(canonical(quote));
      applied_count++;
    end
    reference.relax(n);
    for (int m = 0; m < MONTHS; m++) begin
      expected_month[m] = reference.month_beat(m);
      for (int s = 0; s < 2; s++) begin
        if (!reference.chain(m, s))
          fail($sformatf("reference chain of month %0d side %0d: %s", m, s, reference.chain_error));
        expected_path[s][number % 16][m] = reference.path_word(m, s);
      end
    end
    expected_path_number[number % 16] = number;
    last_cut = cut;
    last_header_n = n;
    last_header_cycle = cycle;
    header_cycles.push_back(cycle);
    burst_beat = 1;
  endfunction

  function automatic string describe_beat(logic [127:0] word);
    return $sformatf("bid %0s %0d qty %0d pred %0d, offer %0s %0d qty %0d pred %0d, month %0d, kind %b",
                     word[56] ? "present" : "absent", $signed(word[31:0]), word[55:32], word[121:118],
                     word[113] ? "present" : "absent", $signed(word[88:57]), word[112:89], word[125:122],
                     word[117:114], word[127:126]);
  endfunction

  function automatic void take_month(logic [127:0] word);
    int month;
    month = burst_beat - 1;
    if (word !== expected_month[month])
      fail($sformatf("recompute %0d cut %0d month %0d: got %s, expected %s", expected_number, last_cut, month,
                     describe_beat(word), describe_beat(expected_month[month])));
    burst_beat++;
    if (burst_beat == MONTHS + 1) begin
      burst_beat = 0;
      bursts_done++;
      if (bursts_done % burst_print_every == 0)
        $display("[%0d] burst of recompute %0d at cut %0d with %0d sweeps matches the model", cycle,
                 expected_number, last_cut, last_header_n);
      expected_number++;
    end
  endfunction

  // Core-domain monitor
  always @(posedge clk) begin
    bit closed;
    cycle++;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));

    // Track the core reset and close the ports from its third edge
    closed = 0;
    if (!rst_n) begin
      closed = reset_low_edges >= 2;
      reset_low_edges++;
      in_core_reset = 1;
      since_release = 0;
    end else if (in_core_reset) begin
      if (since_release == 0) begin
        clear_scoreboard();
        core_resets_seen++;
        release_cycle = cycle;
      end
      closed = since_release < 2;
      since_release++;
      if (since_release >= 2) begin
        in_core_reset = 0;
        reset_low_edges = 0;
      end
    end
    if (closed && cycle > 2) begin
      if (md_ready !== 1'b0)
        fail("md_ready is high while the core reset is in effect");
      if (ib_valid !== 1'b0)
        fail("ib_valid is high while the core reset is in effect");
    end

    // Market data
    if (md_valid && !closed) begin
      md_offered++;
      if (md_ready) begin
        md_stall_run = 0;
      end else begin
        md_stall_run++;
        if (md_stall_run > md_stall_longest)
          md_stall_longest = md_stall_run;
      end
    end
    if (md_valid && md_ready) begin
      md_taken_total++;
      take_beat(md_data);
    end

    // Implied book
    if (ib_was_held && rst_n && !in_core_reset) begin
      if (ib_valid !== 1'b1 || ib_data !== ib_held_data)
        fail("ib_valid or ib_data changed while ib_ready was low");
    end
    if (ib_valid && ib_ready && !in_core_reset) begin
      if (burst_beat == 0)
        take_header(ib_data);
      else
        take_month(ib_data);
    end
    ib_was_held = ib_valid && !ib_ready;
    ib_held_data = ib_data;
  end

  // Register host
  bit host_waiting = 0;
  int ack_rises = 0;
  bit reg_ack_sampled = 0;
  int reg_reset_edges = 0;
  int reg_since_release = 3;
  int last_ack_latency = 0;
  longint last_ack_cycle = 0;
  logic [31:0] last_read_data = '0;

  always @(posedge reg_clk) begin
    bit closed;

    // reg_ack comes from a flop with a synchronous reset, so it is low from the third edge that samples
    // the reset pin low through the second edge after the first one that samples it high again
    if (!reg_rst_n) begin
      if (reg_since_release >= 0) begin
        reg_reset_edges = 0;
        reg_since_release = -1;
      end else begin
        reg_reset_edges++;
      end
    end else if (reg_since_release < 3) begin
      reg_since_release++;
      reg_reset_edges++;
    end
    closed = reg_reset_edges >= 3 && reg_since_release <= 2;
    if (closed && cycle > 20 && reg_ack !== 1'b0)
      fail("reg_ack is high while the register reset is in effect");
    if (reg_ack && !reg_ack_sampled) begin
      ack_rises++;
      if (!host_waiting && reg_rst_n && reg_since_release >= 3)
        fail("reg_ack rose with no request pending");
    end
    reg_ack_sampled = reg_ack;
  end

  // One four-phase transfer; a register reset during it abandons it. The host samples and drives 1 ns
  // after each reg_clk edge, so that its inputs never change on an edge.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit aborted);
    int edges;
    int rises;
    aborted = 0;
    result = '0;
    @(posedge reg_clk);
    #1.0;
    while (reg_ack !== 1'b0 && reg_rst_n) begin
      @(posedge reg_clk);
      #1.0;
    end
    if (!reg_rst_n) begin
      aborted = 1;
      return;
    end
    rises = ack_rises;
    host_waiting = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #1.0;
      edges++;
      if (!reg_rst_n) begin
        aborted = 1;
        break;
      end
      if (edges > REG_TIMEOUT)
        fail($sformatf("no reg_ack for the access to %04h after %0d reg_clk cycles", address, edges));
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    last_ack_cycle = cycle;
    reg_req = 1'b0;
    reg_we = 1'(random32());
    reg_addr = 16'(random32());
    reg_wdata = random32();
    last_ack_latency = edges;
    if (aborted) begin
      host_waiting = 0;
      return;
    end

    // The request and its acknowledge each cross a two-flop synchronizer, so an acknowledge within
    // three reg_clk cycles belongs to an earlier transfer
    if (edges < REG_MIN_ACK)
      fail($sformatf("access to %04h acknowledged after %0d reg_clk cycles, too soon to be its own", address, edges));
    edges = 0;
    do begin
      @(posedge reg_clk);
      #1.0;
      edges++;
      if (edges > REG_TIMEOUT)
        fail($sformatf("reg_ack stays high after the access to %04h", address));
    end while (reg_ack !== 1'b0 && reg_rst_n);
    host_waiting = 0;
    if (ack_rises != rises + 1 && reg_rst_n)
      fail($sformatf("access to %04h saw %0d acknowledges", address, ack_rises - rises));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    bit aborted;
    reg_access(1'b0, address, '0, result, aborted);
    if (aborted)
      fail($sformatf("read of %04h abandoned by a register reset", address));
    last_read_data = result;
  endtask

  // Write, and return what reg_rdata shows while reg_ack is high
  task automatic reg_write_seen(input logic [15:0] address, input logic [31:0] data, output logic [31:0] seen);
    bit aborted;
    if (address == CONTROL)
      note_control_write(data);
    reg_access(1'b1, address, data, seen, aborted);
    if (aborted)
      fail($sformatf("write of %04h abandoned by a register reset", address));
    if (address == CONTROL)
      headers_after_write = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_write_seen(address, data, ignored);
  endtask

  // Write and check that reg_rdata keeps the data of the last read, during the acknowledge and after it
  task automatic expect_write_keeps_read_data(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] during;
    reg_write_seen(address, data, during);
    if (during !== last_read_data || reg_rdata !== last_read_data)
      fail($sformatf("reg_rdata reads %08h with the write to %04h acknowledged and %08h after it, expected the last read data %08h",
                     during, address, reg_rdata, last_read_data));
    $display("[%0d] write to %04h leaves reg_rdata at %08h", cycle, address, last_read_data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, value));
    $display("[%0d] %s reads %08h as expected", cycle, name, data);
  endtask

  function automatic void note_control_write(logic [31:0] data);
    sweeps_before = last_header_n;
    control_shadow = data & 32'hD;
    sweeps_setting = (data[3:2] == 0) ? 1 : int'(data[3:2]);
    new_sweeps_seen = 0;
    headers_after_write = 0;
  endfunction

  // Test steps
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_bursts(int count);
    int target;
    longint limit;
    target = bursts_done + count;
    limit = cycle + 200 * count + 2000;
    while (bursts_done < target) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("waited %0d cycles for %0d bursts, got %0d", 200 * count + 2000, count,
                       count - (target - bursts_done)));
    end
  endtask

  task automatic wait_sweeps(int n);
    longint limit;
    limit = cycle + 2000;
    while (!(last_header_n == n && new_sweeps_seen)) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("no header with %0d sweeps within 2000 cycles", n));
    end
    wait_bursts(1);
  endtask

  // Stop offering and wait for a burst whose cut holds every beat taken
  task automatic quiesce();
    longint limit;
    traffic_on = 0;
    wait_sent();
    limit = cycle + 3000;
    while (!(last_cut == taken_count() && burst_beat == 0 && bursts_done > 0 && header_cycles.size() > 0
             && header_cycles[header_cycles.size() - 1] > taken_cycle_last())) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("no burst reached cut %0d (last cut %0d) within 3000 cycles", taken_count(), last_cut));
    end
    $display("[%0d] quiet: burst of recompute %0d covers all %0d beats", cycle, expected_number - 1, last_cut);
  endtask

  // Count the bursts that leave after the last beat offered is taken and before one whose cut holds it
  task automatic count_bursts_to_cut(output int count);
    int number;
    int headers;
    longint limit;
    wait_sent();
    number = taken_count();
    headers = header_cycles.size();
    count = 0;
    limit = cycle + 400;
    while (last_cut < number) begin
      @(posedge clk);
      if (header_cycles.size() > headers) begin
        headers = header_cycles.size();
        if (last_cut < number)
          count++;
      end
      if (cycle > limit)
        fail($sformatf("beat %0d is in no cut after 400 cycles", number));
    end
  endtask

  function automatic longint taken_cycle_last();
    return (taken_cycle.size() > 0) ? taken_cycle[taken_cycle.size() - 1] : 0;
  endfunction

  task automatic set_control(logic [31:0] value);
    reg_write(CONTROL, value);
    $display("[%0d] CONTROL <= %08h", cycle, value);
  endtask

  // Stop recomputes with CONTROL.run = 0 and wait for the last burst
  task automatic stop_engine(int sweeps_field);
    int bursts_before;
    longint quiet_since;
    set_control(32'(sweeps_field << 2));
    bursts_before = bursts_done;
    quiet_since = cycle;
    while (cycle - quiet_since < 300) begin
      @(posedge clk);
      if (ib_valid || burst_beat != 0)
        quiet_since = cycle;
      if (bursts_done - bursts_before > 5)
        fail("recomputes continue after CONTROL.run was cleared");
    end
    $display("[%0d] engine stopped after %0d more bursts", cycle, bursts_done - bursts_before);
  endtask

  task automatic expect_side(int month, int s, int price, int qty, int pred, string chain);
    state_t state;
    state = reference.implied[s][month];
    void'(reference.chain(month, s));
    if (!state.present || state.price != price || state.qty != qty || state.pred != pred
        || reference.chain_text() != chain)
      fail($sformatf("month %0d %s: model has %0s %0d qty %0d pred %0d chain %s, worked case gives %0d qty %0d pred %0d chain %s",
                     month, s == BID ? "bid" : "offer", state.present ? "present" : "absent", state.price,
                     state.qty, state.pred, reference.chain_text(), price, qty, pred, chain));
    $display("[%0d] month %0d %s %0d qty %0d chain %s matches the worked case", cycle, month,
             s == BID ? "bid" : "offer", price, qty, chain);
  endtask

  task automatic expect_absent(int month, int s);
    if (reference.implied[s][month].present)
      fail($sformatf("month %0d %s should be absent in the worked case", month, s == BID ? "bid" : "offer"));
  endtask

  task automatic expect_only(bit [31:0] present_sides);
    for (int m = 0; m < MONTHS; m++)
      for (int s = 0; s < 2; s++)
        if (!present_sides[2 * m + s])
          expect_absent(m, s);
  endtask

  task automatic clear_pair(int a, int b);
    send_quote(a, b, 0, 0, 0, 0, 0, 0);
  endtask

  // Worked cases as tables: quotes in send order, pairs to clear, and expected implied sides
  typedef struct {
    int a;
    int b;
    bit bid_present;
    int bid_price;
    int bid_qty;
    bit offer_present;
    int offer_price;
    int offer_qty;
  } case_quote_t;

  typedef struct {
    int a;
    int b;
  } case_pair_t;

  typedef struct {
    int month;
    int side;
    int price;
    int qty;
    int pred;
    string chain;
  } case_side_t;

  task automatic send_quotes(case_quote_t quotes[$]);
    foreach (quotes[i])
      send_quote(quotes[i].a, quotes[i].b, quotes[i].bid_present, quotes[i].bid_price, quotes[i].bid_qty,
                 quotes[i].offer_present, quotes[i].offer_price, quotes[i].offer_qty);
  endtask

  task automatic clear_pairs(case_pair_t pairs[$]);
    foreach (pairs[i])
      clear_pair(pairs[i].a, pairs[i].b);
  endtask

  task automatic expect_sides(case_side_t sides[$]);
    foreach (sides[i])
      expect_side(sides[i].month, sides[i].side, sides[i].price, sides[i].qty, sides[i].pred, sides[i].chain);
  endtask

  // Wait for a burst that covers every beat, then check the case's sides and that no other side is present
  task automatic expect_case(case_side_t sides[$], bit [31:0] present_sides);
    quiesce();
    expect_sides(sides);
    expect_only(present_sides);
  endtask

  // Read a path word back, part 0 first, and compare it with the model's chain
  task automatic check_path(int number, int month, int s);
    logic [15:0] address;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    logic [63:0] word;
    if (expected_path_number[number % 16] != number)
      fail($sformatf("no model chains kept for recompute %0d", number));
    address = ((s == BID) ? BID_PATH_WINDOW : OFFER_PATH_WINDOW) + 16'(2 * ((number % 16) * 16 + month));
    reg_read(address, low);
    reg_read(address + 16'd1, high);
    word = {high, low};
    expected = expected_path[s][number % 16][month];
    if (expected[2:0] == 0) begin
      // An absent side may keep months[0] in bits [11:8]
      if (word[2:0] != 0 || word[7:3] != 0 || (word[11:8] != 0 && word[11:8] != month[3:0]) || word[63:12] != 0)
        fail($sformatf("%s path of recompute %0d month %0d: got %016h for an absent side", s == BID ? "bid" : "offer",
                       number, month, word));
    end else if (word !== expected) begin
      fail($sformatf("%s path of recompute %0d month %0d: got %016h, expected %016h", s == BID ? "bid" : "offer",
                     number, month, word, expected));
    end
  endtask

  task automatic check_paths(int number, int first, int last);
    for (int m = first; m <= last; m++)
      for (int s = 0; s < 2; s++)
        check_path(number, m, s);
    $display("[%0d] leg chains of recompute %0d months %0d..%0d match in both path memories", cycle, number, first, last);
  endtask

  // Read an edge-table word through the EDGE window, part 0 first, with the acknowledge latency of part 0
  task automatic read_edge(int a, int b, output logic [127:0] word, output logic [31:0] valid_part,
                           output int latency);
    logic [31:0] part;
    int pair;
    pair = 16 * a + b;
    for (int p = 0; p < 4; p++) begin
      reg_read(EDGE_WINDOW + 16'(8 * pair + p), part);
      if (p == 0)
        latency = last_ack_latency;
      word[32 * p +: 32] = part;
    end
    reg_read(EDGE_WINDOW + 16'(8 * pair + 4), valid_part);
  endtask

  // Check an edge-table window read against the quotes taken on that pair
  task automatic check_edge(int a, int b, output int latency);
    int pair;
    longint request_cycle;
    logic [127:0] word;
    logic [31:0] part;
    bit valid;
    bit matched;
    bit absent_allowed;
    int oldest;
    pair = 16 * a + b;
    request_cycle = cycle;
    read_edge(a, b, word, part, latency);
    if (part[31:1] != 0)
      fail($sformatf("edge window part 4 of pair (%0d,%0d) reads %08h", a, b, part));
    valid = part[0];

    // Find the oldest quote that the window may still show
    oldest = -1;
    for (int i = accepted_log.size() - 1; i >= 0; i--) begin
      if (accepted_log[i].pair != pair)
        continue;
      oldest = i;
      if (accepted_log[i].cycle < request_cycle - EDGE_MARGIN_CYCLES)
        break;
    end
    absent_allowed = (oldest < 0) || (accepted_log[oldest].cycle >= request_cycle - EDGE_MARGIN_CYCLES);
    matched = 0;
    if (!valid) begin
      matched = absent_allowed;
    end else if (oldest >= 0) begin
      for (int i = oldest; i < accepted_log.size(); i++)
        if (accepted_log[i].pair == pair && accepted_log[i].word === word)
          matched = 1;
    end
    if (!matched)
      fail($sformatf("edge window of pair (%0d,%0d) shows valid %0d word %032h, which is no recent quote on it",
                     a, b, valid, word));
  endtask

  // Exact expectation after the pair has been quiet
  task automatic expect_edge(int a, int b, bit valid, logic [127:0] word);
    logic [127:0] seen;
    logic [31:0] part;
    int latency;
    read_edge(a, b, seen, part, latency);
    if (part !== {31'b0, valid} || (valid && seen !== word))
      fail($sformatf("edge window of pair (%0d,%0d): valid %0d word %032h, expected valid %0d word %032h",
                     a, b, part[0], seen, valid, word));
    $display("[%0d] edge window of pair (%0d,%0d) shows valid %0d as expected", cycle, a, b, valid);
  endtask

  function automatic logic [127:0] canonical_word(logic [127:0] word);
    return encode_md(canonical(decode_md(word)));
  endfunction

  // Check the intervals between the headers from index first on
  task automatic check_intervals(int first, int expected);
    int count;
    if (header_cycles.size() < first + 2)
      fail($sformatf("too few headers (%0d) to check intervals", header_cycles.size()));
    count = 0;
    for (int i = first + 1; i < header_cycles.size(); i++) begin
      if (header_cycles[i] - header_cycles[i - 1] != expected)
        fail($sformatf("headers %0d and %0d are %0d cycles apart, expected %0d", i - 1, i,
                       header_cycles[i] - header_cycles[i - 1], expected));
      count++;
    end
    $display("[%0d] %0d intervals between bursts are all %0d cycles", cycle, count, expected);
  endtask

  task automatic check_counters();
    wait_sent();
    wait_cycles(20);
    expect_register(TAKEN, taken_count(), "TAKEN");
    expect_register(REJECTED, rejected_count, "REJECTED");
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    $display("[%0d] core reset asserted", cycle);
    repeat (cycles) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    $display("[%0d] core reset released", cycle);
  endtask

  task automatic wait_core_reset_done();
    @(posedge clk);
    while (in_core_reset)
      @(posedge clk);
  endtask

  task automatic start_traffic(int kind, int idle_percent);
    traffic_kind = kind;
    traffic_idle_percent = idle_percent;
    traffic_on = 1;
  endtask

  // Write the sweeps field with run set and wait for the first burst that uses it
  task automatic run_sweeps(int field);
    set_control(32'(field << 2) | 32'h1);
    wait_sweeps((field == 0) ? 1 : field);
  endtask

  // Wait for the end of a burst, then hold market data idle for the given number of cycles
  task automatic wait_phase(int phase);
    int seen;
    seen = bursts_done;
    while (bursts_done == seen)
      @(posedge clk);
    send_idle(phase);
  endtask

  // Book slots 24 to 30 of the running timeline with empty quotes (40 to 46 with three sweeps), so that the
  // pairs quoted next are read late
  task automatic book_late_slots();
    clear_pairs('{'{0, 10}, '{0, 11}, '{0, 12}, '{1, 13}, '{0, 13}, '{1, 14}, '{1, 12}});
  endtask

  // Pairs that take pair-buffer entries 0 to 7 in fill_pair_buffer
  localparam int BUFFERED_A [8] = '{2, 2, 2, 0, 0, 1, 1, 0};
  localparam int BUFFERED_B [8] = '{14, 15, 13, 14, 15, 12, 14, 13};

  // Fill every pair-buffer entry behind a closed cut, with three sweeps running. The first five pairs are
  // reserved in slots 48 to 52 behind the booked slots, which fills every reservable slot of the window of
  // (1,15), 43 to 52. A quote on (1,15) then closes the cut, the second quotes on the five pairs take
  // entries 0 to 4, and three booked pairs, latest slot first, take entries 5 to 7. A quote on the booked
  // pair (1,13) comes last and waits for an entry.
  task automatic fill_pair_buffer();
    book_late_slots();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 5; i++)
        send_quote(BUFFERED_A[i], BUFFERED_B[i], 1, random_range(-99, 99), random_range(1, 60), 1,
                   random_range(100, 199), random_range(1, 60));
      if (round == 0)
        send_quote(1, 15, 1, random_range(-99, 99), random_range(1, 60), 1, random_range(100, 199),
                   random_range(1, 60));
    end
    for (int i = 5; i < 8; i++)
      clear_pair(BUFFERED_A[i], BUFFERED_B[i]);
    clear_pair(1, 13);
  endtask

  // Tests
  task automatic test_tiebreak();
    $display("tiebreak: equal prices resolved by quantity, then by the lower predecessor");
    send_quotes('{'{1, 1, 1, 50, 4, 1, 60, 4}, '{2, 2, 1, 50, 9, 1, 60, 9}, '{5, 5, 1, 50, 9, 1, 60, 9},
                  '{1, 3, 1, 0, 20, 1, 0, 20}, '{2, 3, 1, 0, 20, 1, 0, 20}, '{3, 5, 1, 0, 20, 1, 0, 20}});
    expect_case('{'{3, BID, 50, 9, 2, "3,2"}, '{3, OFFER, 60, 9, 2, "3,2"}, '{1, BID, 50, 9, 3, "1,3,2"},
                  '{1, OFFER, 60, 9, 3, "1,3,2"}, '{5, BID, 50, 9, 3, "5,3,2"}, '{5, OFFER, 60, 9, 3, "5,3,2"}},
                32'h0000_0CCC);

    run_sweeps(1);
    quiesce();
    expect_side(3, BID, 50, 9, 2, "3,2");
    expect_only(32'h0000_00C0);
    run_sweeps(2);

    // Equal prices from both lanes, where the larger quantity differs from the smaller in bit 18 or bit 12
    // and the smaller holds lower bits that the larger lacks
    send_quotes('{'{8, 8, 1, 1000, 24'h01_0000, 0, 0, 0}, '{9, 8, 1, 10, 24'hFF_FFFF, 0, 0, 0},
                  '{10, 10, 1, 1000, 24'h04_0000, 0, 0, 0}, '{9, 10, 1, 10, 24'h30_0000, 0, 0, 0},
                  '{12, 12, 1, 2000, 24'h00_0100, 1, 2100, 24'h00_0100}, '{13, 12, 1, 20, 24'hFF_FFFF, 1, 30, 24'hFF_FFFF},
                  '{14, 14, 1, 2000, 24'h00_1000, 1, 2100, 24'h00_1000}, '{13, 14, 1, 20, 24'h30_0000, 1, 30, 24'h30_0000}});
    quiesce();
    expect_sides('{'{9, BID, 1010, 24'h04_0000, 10, "9,10"}, '{13, BID, 2020, 24'h00_1000, 14, "13,14"},
                   '{13, OFFER, 2130, 24'h00_1000, 14, "13,14"}});

    // Equal price and quantity met again in sweep 2 from a lower month, with the entry as the smaller leg
    clear_pairs('{'{8, 8}, '{8, 9}, '{10, 10}, '{9, 10}, '{12, 12}, '{12, 13}, '{14, 14}, '{13, 14}});
    send_quotes('{'{13, 13, 0, 0, 0, 1, 500, 7}, '{10, 13, 0, 0, 0, 1, 20, 5}, '{12, 13, 0, 0, 0, 1, 8, 9},
                  '{10, 12, 0, 0, 0, 1, 12, 5}});
    quiesce();
    expect_sides('{'{12, OFFER, 508, 7, 13, "12,13"}, '{10, OFFER, 520, 5, 12, "10,12,13"}});

    // Random quotes on a narrow price grid give many ties
    start_traffic(TRAFFIC_TIES, 0);
    wait_bursts(60);
    run_sweeps(3);
    wait_bursts(40);
    quiesce();
    check_counters();
  endtask

  task automatic test_visited();
    $display("visited: paths back to their own month are dropped, outrights are not published");
    send_quotes('{'{0, 0, 1, 100, 10, 0, 0, 0}, '{1, 1, 1, 90, 20, 0, 0, 0}, '{0, 1, 1, 5, 6, 1, 8, 7}});
    expect_case('{'{0, BID, 95, 6, 1, "0,1"}, '{1, BID, 92, 7, 0, "1,0"}}, 32'h0000_0005);

    // A third sweep finds no new path
    run_sweeps(3);
    expect_case('{'{0, BID, 95, 6, 1, "0,1"}, '{1, BID, 92, 7, 0, "1,0"}}, 32'h0000_0005);

    // Outright exclusion
    clear_pairs('{'{0, 0}, '{1, 1}, '{0, 1}});
    send_quotes('{'{4, 4, 1, 190, 3, 1, 200, 5}, '{6, 6, 0, 0, 0, 1, 250, 5}, '{4, 6, 1, -60, 5, 1, -30, 5}});
    run_sweeps(2);
    quiesce();
    expect_side(4, OFFER, 220, 5, 6, "4,6");
    expect_absent(4, BID);
    expect_sides('{'{6, BID, 220, 3, 4, "6,4"}, '{6, OFFER, 260, 5, 4, "6,4"}});
    expect_only(32'h0000_3200);

    // Crossed spreads make cycles that only the visited masks stop
    start_traffic(TRAFFIC_CROSSED, 10);
    wait_bursts(20);
    run_sweeps(3);
    wait_bursts(20);

    // Prices spread over every bit of the range
    traffic_kind = TRAFFIC_WIDE;
    wait_bursts(30);
    run_sweeps(2);
    wait_bursts(20);
    quiesce();
    check_counters();
  endtask

  task automatic test_range();
    int dummy;
    $display("range: rejects at entry and quotes given as (b,a)");
    send_quotes('{'{0, 0, 1, PRICE_LIMIT, 1, 0, 0, 0}, '{0, 1, 0, 0, 0, 1, PRICE_LIMIT + 1, 2},
                  '{0, 1, 0, 32'h7FFF_FFFF, 4, 1, 5, 3}, '{0, 1, 1, -PRICE_LIMIT - 1, 2, 1, 1, 9},
                  '{2, 2, 0, 0, 0, 1, -PRICE_LIMIT - 1, 1}});
    quiesce();
    if (rejected_count != 3)
      fail($sformatf("bench counted %0d rejects, the worked case has 3", rejected_count));
    expect_side(1, BID, PRICE_LIMIT - 5, 1, 0, "1,0");
    expect_only(32'h0000_0004);
    check_counters();

    // A (5,3) quote replaces a (3,5) quote
    send_quotes('{'{3, 5, 1, 1, 1, 1, 2, 1}, '{3, 3, 1, 100, 10, 1, 110, 8}});
    quiesce();
    expect_sides('{'{5, BID, 98, 1, 3, "5,3"}, '{5, OFFER, 109, 1, 3, "5,3"}});
    send_quote(5, 3, 1, 7, 2, 1, 9, 4);
    quiesce();
    expect_sides('{'{5, BID, 107, 2, 3, "5,3"}, '{5, OFFER, 119, 4, 3, "5,3"}});
    wait_cycles(EDGE_MARGIN_CYCLES);
    expect_edge(3, 5, 1, quote_word(3, 5, 1, -9, 4, 1, -7, 2));

    // Replace (a,b) by (b,a) at every phase of a running recompute
    for (int i = 0; i < 48; i++) begin
      int a;
      int b;
      a = random_range(0, MONTHS - 2);
      b = random_range(a + 1, MONTHS - 1);
      send_quote(a, b, 1, random_range(-50, 50), random_range(1, 9), 1, random_range(51, 90), random_range(1, 9));
      if (i % 4 == 0)
        send_quote(a, a, 1, 1000, random_range(1, 9), 1, 1010, random_range(1, 9));
      send_idle(i);
      send_quote(b, a, 1, random_range(-50, 50), random_range(1, 9), 1, random_range(51, 90), random_range(1, 9));
    end
    quiesce();

    // A rejected beat alone at every phase of a recompute, so that one is decided in the cycle before a
    // cycle 0 with the cut still open
    for (int phase = 0; phase < 44; phase++) begin
      wait_phase(phase);
      send_quote(phase % 16, phase % 16, 1, PRICE_LIMIT + 1 + phase, 1, 0, 0, 0);
    end
    quiesce();

    // Prices at the edges of the range
    start_traffic(TRAFFIC_RANGE, 30);
    wait_bursts(20);
    quiesce();
    $display("[%0d] %0d of %0d beats rejected", cycle, rejected_count, taken_count());
    check_counters();
  endtask

  task automatic test_sweeps();
    int number;
    logic [31:0] data;
    $display("sweeps: one, two and three sweeps and leg chains from both path memories");

    // Worked case from the design review
    send_quotes('{'{0, 0, 1, 100, 10, 0, 0, 0}, '{1, 1, 1, 85, 10, 0, 0, 0}, '{1, 0, 1, -12, 5, 0, 0, 0},
                  '{1, 2, 0, 0, 0, 1, 3, 7}});
    expect_case('{'{1, BID, 88, 5, 0, "1,0"}, '{2, BID, 85, 5, 1, "2,1,0"}}, 32'h0000_0014);
    stop_engine(2);
    number = expected_number - 1;
    check_paths(number, 0, MONTHS - 1);

    // Part 1 returns the word captured by part 0, whatever address it names
    reg_read(BID_PATH_WINDOW + 16'(2 * ((number % 16) * 16 + 2)), data);
    reg_read(BID_PATH_WINDOW + 16'(2 * ((number % 16) * 16 + 3) + 1), data);
    if (data !== 32'd85)
      fail($sformatf("bid path part 1 of month 3 reads %08h, expected the captured price of month 2", data));
    $display("[%0d] path window part 1 returns the word captured by part 0", cycle);
    set_control(32'h9);

    run_sweeps(1);
    quiesce();
    expect_sides('{'{1, BID, 88, 5, 0, "1,0"}, '{2, BID, 82, 7, 1, "2,1"}});
    stop_engine(1);
    check_paths(expected_number - 1, 0, 3);
    set_control(32'h5);

    // Sweeps field 0 runs one sweep
    run_sweeps(0);
    quiesce();
    expect_side(2, BID, 82, 7, 1, "2,1");

    // Four-month chain, one leg longer with each sweep
    clear_pairs('{'{0, 0}, '{1, 1}, '{0, 1}, '{1, 2}});
    send_quotes('{'{0, 0, 1, 100, 10, 0, 0, 0}, '{3, 3, 0, 0, 0, 1, 200, 6}, '{0, 1, 0, 0, 0, 1, 1, 9},
                  '{1, 2, 0, 0, 0, 1, 2, 8}, '{2, 3, 0, 0, 0, 1, 3, 7}});
    expect_case('{'{1, BID, 99, 9, 0, "1,0"}, '{2, OFFER, 203, 6, 3, "2,3"}}, 32'h0000_0024);
    run_sweeps(2);
    expect_case('{'{2, BID, 97, 8, 1, "2,1,0"}, '{1, OFFER, 205, 6, 2, "1,2,3"}}, 32'h0000_003C);
    run_sweeps(3);
    expect_case('{'{3, BID, 94, 7, 2, "3,2,1,0"}, '{0, OFFER, 206, 6, 1, "0,1,2,3"}}, 32'h0000_007E);
    stop_engine(3);
    number = expected_number - 1;
    check_paths(number, 0, MONTHS - 1);
    check_paths(number - 1, 0, 3);
    set_control(32'hD);

    // Random traffic with three sweeps, then chains of every month
    start_traffic(TRAFFIC_NORMAL, 40);
    wait_bursts(12);
    traffic_on = 0;
    quiesce();
    stop_engine(3);
    number = expected_number - 1;
    check_paths(number, 0, MONTHS - 1);
    if (number < 16)
      fail($sformatf("only %0d recomputes ran, too few to check the oldest kept chains", number));
    check_paths(number - 15, 0, MONTHS - 1);

    // Random traffic with one sweep, where the windows of the upper months are shortest
    run_sweeps(1);
    start_traffic(TRAFFIC_NORMAL, 0);
    wait_bursts(40);
    quiesce();
    run_sweeps(2);
    check_counters();
  endtask

  task automatic test_far_pair();
    int first;
    int offer;
    $display("far_pair: quotes just before every cut");
    send_quotes('{'{0, 0, 1, 1000, 50, 1, 1010, 50}, '{15, 15, 1, 1200, 50, 1, 1215, 50}});
    quiesce();
    first = header_cycles.size() + 2;

    // A (0,15) quote in almost every cycle
    for (int i = 0; i < 1200; i++) begin
      if (i % 9 == 4)
        send(random_quote(TRAFFIC_NORMAL));
      else if (i % 23 == 11)
        send_quote((i % 2) ? 0 : 15, (i % 2) ? 0 : 15, 1, 1000 + random_range(0, 300), random_range(1, 60),
                   1, 1310 + random_range(0, 300), random_range(1, 60));
      else
        send_quote(0, 15, 1, random_range(-300, -150), random_range(1, 60), 1, random_range(-149, 0),
                   random_range(1, 60));
    end

    // One (0,15) quote a recompute, at every phase after a header
    for (int phase = 0; phase < 44; phase++) begin
      wait_phase(phase);
      send_quote(0, 15, 1, random_range(-300, -150), random_range(1, 60), 1, random_range(-149, 0),
                 random_range(1, 60));
    end
    quiesce();
    check_intervals(first, 40);
    check_counters();

    // One (a,15) quote a recompute for each odd a, at every phase after a header. Every quote lowers the bid
    // that month 15 builds from month a, so a send after the deadline of (a,15) leaves month 15 with the
    // older and higher bid from sweep 1.
    offer = -1000;
    for (int a = 1; a < 15; a += 2) begin
      send_quote(a, a, 1, 20000, 50, 0, 0, 0);
      for (int round = 0; round < 2; round++) begin
        for (int phase = 0; phase < 40; phase++) begin
          wait_phase(phase);
          send_quote(a, 15, 0, 0, 0, 1, offer, random_range(1, 60));
          offer++;
        end

        // Shift the count of beats by one with a rejected quote
        send_quote(0, 0, 1, PRICE_LIMIT + 1, 1, 0, 0, 0);
      end
      clear_pair(a, a);
      quiesce();
      $display("[%0d] quotes on (%0d,15) at every phase of a recompute match the model", cycle, a);
    end

    // (5,15) and (15,5) are one canonical pair with one window, so a quote alone on it reaches the same cut
    // in either order. The rounds give each order both entries of the holding queue.
    for (int phase = 0; phase < 40; phase++) begin
      int later[4];
      for (int round = 0; round < 4; round++) begin
        bit reverse;
        reverse = round == 1 || round == 2;
        wait_phase(phase);
        send_quote(reverse ? 15 : 5, reverse ? 5 : 15, 1, random_range(-300, -150), random_range(1, 60), 1,
                   random_range(-149, 0), random_range(1, 60));
        count_bursts_to_cut(later[round]);
        quiesce();
      end
      if (later[1] != later[0] || later[2] != later[0] || later[3] != later[0])
        fail($sformatf("quotes on (5,15) and (15,5) sent at phase %0d reach their cuts %0d, %0d, %0d and %0d bursts later",
                       phase, later[0], later[1], later[2], later[3]));
    end
    $display("[%0d] quotes on (5,15) and (15,5) reach the same cut at every phase of a recompute", cycle);

    // A quote held in the decision stage across cycle 0 takes the slot that it would take if it came after.
    // With one sweep, (15,15) closes the cut and takes slot 3 of the next timeline, and twelve more quotes
    // book every other reservable slot up to 17. (4,14), whose window is slots 4 to 17, then waits across
    // cycle 0 and takes slot 4 of the following timeline, and (0,8) takes slot 6. A quote on (15,15) decided
    // in cycle 22 finds slot 5 alone in its window. The reference round sends (4,14) after cycle 0, and
    // (15,15) sent at each of 20 phases must reach the same cut in both rounds. Ten idle cycles after a burst
    // put the first quote in cycle 1 of the next recompute.
    run_sweeps(1);
    quiesce();
    for (int phase = 0; phase < 20; phase++) begin
      int later[2];
      longint start;
      for (int held = 0; held < 2; held++) begin
        wait_phase(10);
        start = cycle;
        send_quotes('{'{15, 15, 1, 5000, 5, 1, 5100, 5}, '{14, 15, 1, 1, 5, 1, 2, 5}, '{14, 14, 1, 5000, 5, 1, 5100, 5},
                      '{13, 15, 1, 1, 5, 1, 2, 5}, '{13, 14, 1, 1, 5, 1, 2, 5}, '{0, 10, 1, 1, 5, 1, 2, 5},
                      '{1, 12, 1, 1, 5, 1, 2, 5}, '{2, 14, 1, 1, 5, 1, 2, 5}, '{0, 11, 1, 1, 5, 1, 2, 5},
                      '{0, 12, 1, 1, 5, 1, 2, 5}, '{1, 13, 1, 1, 5, 1, 2, 5}, '{0, 13, 1, 1, 5, 1, 2, 5},
                      '{1, 14, 1, 1, 5, 1, 2, 5}});
        if (!held)
          wait_cycles(int'(start + 34 - cycle));
        send_quotes('{'{4, 14, 1, 1, 5, 1, 2, 5}, '{0, 8, 1, 1, 5, 1, 2, 5}});
        wait_cycles(int'(start + 40 + phase - cycle));
        send_quote(15, 15, 1, 5000 + phase, 5, 1, 5100, 5);
        count_bursts_to_cut(later[held]);
        quiesce();
      end
      if (later[1] != later[0])
        fail($sformatf("(15,15) sent at phase %0d reaches its cut %0d bursts later behind a held (4,14), %0d without",
                       phase, later[1], later[0]));
    end
    $display("[%0d] a quote held across cycle 0 leaves the later quotes in the same cuts", cycle);
    run_sweeps(2);
    check_counters();
  endtask

  task automatic test_front_burst();
    int first;
    $display("front_burst: 20 front-month spreads in consecutive cycles");
    for (int m = 0; m < MONTHS; m++)
      send_quote(m, m, 1, 5000 + 10 * m, 100, 1, 5005 + 10 * m, 100);
    quiesce();
    first = header_cycles.size() + 2;
    for (int round = 0; round < 24; round++) begin
      for (int b = 8; b < 16; b++)
        send_quote(0, b, 1, -10 * b - random_range(0, 20), random_range(1, 99), 1, -10 * b + random_range(0, 20),
                   random_range(1, 99));
      for (int b = 10; b < 16; b++)
        send_quote(1, b, 1, -10 * (b - 1) - random_range(0, 20), random_range(1, 99), 1,
                   -10 * (b - 1) + random_range(0, 20), random_range(1, 99));
      for (int b = 12; b < 16; b++)
        send_quote(2, b, 1, -10 * (b - 2) - random_range(0, 20), random_range(1, 99), 1,
                   -10 * (b - 2) + random_range(0, 20), random_range(1, 99));
      for (int b = 14; b < 16; b++)
        send_quote(3, b, 1, -10 * (b - 3) - random_range(0, 20), random_range(1, 99), 1,
                   -10 * (b - 3) + random_range(0, 20), random_range(1, 99));
      send_idle(random_range(0, 70));
    end
    quiesce();
    check_intervals(first, 40);
    check_counters();
  endtask

  task automatic test_repeat_pair();
    longint offered;
    longint taken;
    $display("repeat_pair: repeated quotes on (0,1), then on (6,13), must not stop other pairs");
    send_quotes('{'{0, 0, 1, 700, 30, 1, 705, 30}, '{1, 1, 1, 720, 30, 1, 726, 30}});
    quiesce();
    md_stall_longest = 0;
    offered = md_offered;
    taken = md_taken_total;
    for (int i = 0; i < 3000; i++) begin
      if (i % 2 == 0 || (i / 200) % 3 == 2)
        send_quote((i < 1500) ? 0 : 6, (i < 1500) ? 1 : 13, 1, -25 + random_range(0, 5), random_range(1, 40), 1,
                   -15 + random_range(0, 5), random_range(1, 40));
      else if (i % 6 == 1)
        send_quote(2 + i % 4, 2 + i % 4, 1, 740 + random_range(0, 20), random_range(1, 40), 1, 770, 20);
      else
        send_quote(2 + (i / 2) % 3, 5 + (i / 2) % 3, 1, random_range(-30, -10), random_range(1, 40), 1,
                   random_range(-9, 10), random_range(1, 40));
    end
    wait_sent();
    offered = md_offered - offered;
    taken = md_taken_total - taken;
    $display("[%0d] %0d beats taken in %0d offered cycles, longest stall %0d cycles", cycle, taken, offered,
             md_stall_longest);
    if (taken * 2 < offered)
      fail($sformatf("only %0d of %0d offered cycles took a beat", taken, offered));
    if (md_stall_longest > 12)
      fail($sformatf("md_ready stayed low for %0d cycles with few pairs pending", md_stall_longest));
    quiesce();

    // Waiting quotes on (2,15) and (2,14) followed by quotes on (0,15) and (0,14), whose pairs differ from
    // them in bit 5 only. The outrights on 15 and 14 carry them into the implied bid and offer of month 2.
    $display("[%0d] quotes waiting in the pair buffer next to pairs that differ in bit 5", cycle);
    for (int phase = 0; phase < 40; phase++) begin
      wait_phase(phase);

      book_late_slots();
      send_quote(2, 15, 1, random_range(0, 99), random_range(1, 60), 0, 0, 0);
      send_quote(2, 14, 0, 0, 0, 1, random_range(0, 99), random_range(1, 60));

      // Close the cut with outrights, then quote both pairs again and their (0,b) partners
      send_quote(15, 15, 1, 5000 + random_range(0, 99), random_range(1, 60), 0, 0, 0);
      send_quote(14, 14, 0, 0, 0, 1, 10 + random_range(0, 9), random_range(1, 60));
      send_quote(2, 15, 1, random_range(100, 199), random_range(1, 60), 0, 0, 0);
      send_quote(2, 14, 0, 0, 0, 1, random_range(100, 199), random_range(1, 60));
      send_quote(0, 15, 1, random_range(-99, 0), random_range(1, 60), 0, 0, 0);
      send_quote(0, 14, 0, 0, 0, 1, random_range(-99, 0), random_range(1, 60));
    end
    quiesce();
    check_counters();
  endtask

  // Run a register access on its own thread
  bit background_done;
  logic [31:0] background_data;
  bit background_aborted;

  task automatic start_background(bit write, logic [15:0] address, logic [31:0] data);
    background_done = 0;
    fork
      begin
        reg_access(write, address, data, background_data, background_aborted);
        background_done = 1;
      end
    join_none
  endtask

  task automatic wait_background();
    while (!background_done)
      @(posedge reg_clk);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] expected;
    longint rise_cycle;
    longint released;
    bit late;
    string when;
    $display("core_reset: core reset alone with register transfers in flight");
    traffic_avoid_pair = 16 * 7 + 9;
    send_quote(7, 9, 1, 11, 3, 1, 13, 4);
    start_traffic(TRAFFIC_NORMAL, 10);
    ib_mode = IB_RANDOM;
    wait_bursts(3);

    for (int i = 0; i < 9; i++) begin
      bit write;
      write = i >= 6;
      set_control(32'hD);
      expect_register(INFO, MONTHS, "INFO");

      // A transfer acknowledged after the reset ends was performed after it, on the reset value of CONTROL
      start_background(write, CONTROL, 32'hD);
      wait_cycles(1 + 7 * (i % 6));
      core_reset_pulse(70);
      released = cycle;
      wait_background();
      late = last_ack_cycle >= released;
      when = late ? "after" : "before the end of";
      expected = late ? 32'h9 : 32'hD;
      if (!write && background_data !== expected)
        fail($sformatf("read of CONTROL acknowledged %s the core reset returned %08h, expected %08h", when,
                       background_data, expected));
      if (write && late)
        note_control_write(32'hD);
      $display("[%0d] %s of CONTROL in flight across the core reset acknowledged %s it, reg_rdata %08h", cycle,
               access_kind(write), when, background_data);
      wait_core_reset_done();
      rise_cycle = cycle;

      // Access in the first cycle after the reset
      if (i % 2 == 0)
        expect_register(CONTROL, (write && late) ? 32'hD : 32'h9, "CONTROL after the core reset");
      else
        set_control(32'h5);
      wait_bursts(2);
      if (first_take_after_reset < 0 || first_take_after_reset - rise_cycle > 64)
        fail($sformatf("no market-data beat taken within 64 cycles of the core reset (first at %0d)",
                       first_take_after_reset - rise_cycle));
      $display("[%0d] first beat after the reset taken %0d cycles after it ended", cycle,
               first_take_after_reset - rise_cycle);
      if (i % 2 == 1)
        expect_register(CONTROL, 32'h5, "CONTROL");

      // Pairs written before the reset are hidden
      if (i % 3 == 0) begin
        expect_edge(7, 9, 0, '0);
        send_quote(7, 9, 1, 21 + i, 3, 1, 23 + i, 4);
        wait_cycles(EDGE_MARGIN_CYCLES);
        expect_edge(7, 9, 1, quote_word(7, 9, 1, 21 + i, 3, 1, 23 + i, 4));
      end
    end

    wait_bursts(3);
    ib_mode = IB_HIGH;
    quiesce();
    check_counters();
  endtask

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  // Fail on a reg_ack seen while the core reset pin is low or the core is still in reset, until the
  // background access has completed
  task automatic forbid_ack_in_core_reset(string what);
    while (!background_done) begin
      @(posedge reg_clk);
      #1.0;
      if (reg_ack === 1'b1 && (!rst_n || in_core_reset))
        fail($sformatf("%s acknowledged while the core is in reset", what));
    end
  endtask

  // Raise an access on the third clk edge after rst_n falls, with the core held in reset for the given cycles
  task automatic access_in_core_reset(bit write, logic [15:0] address, logic [31:0] data, int cycles,
                                      output logic [31:0] result);
    fork
      core_reset_pulse(cycles);
    join_none
    wait (rst_n === 1'b0);
    repeat (3) @(posedge clk);
    start_background(write, address, data);
    forbid_ack_in_core_reset($sformatf("%s of %04h raised during the core reset", access_kind(write), address));
    if (last_ack_cycle <= release_cycle)
      fail($sformatf("access to %04h raised during the core reset completed before it ended", address));
    result = background_data;
    $display("[%0d] %s of %04h raised during the core reset acknowledged %0d cycles after it ended", cycle,
             access_kind(write), address, last_ack_cycle - release_cycle);
  endtask

  // Let rst_n fall the given time before the reg_clk edge at which the port takes a request, so that the
  // request is taken before the reset takes effect and reaches the core only after it has. The host drives
  // reg_req 1 ns after a reg_clk edge, so the port takes it 4 ns later.
  task automatic access_before_core_reset(bit write, logic [15:0] address, logic [31:0] data, real lead_ns,
                                          int cycles);
    start_background(write, address, data);
    wait (reg_req === 1'b1);
    #(4.0 - lead_ns);
    rst_n = 1'b0;
    $display("[%0d] core reset asserted %0.1f ns before the port takes the request", cycle, lead_ns);
    fork
      begin
        repeat (cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        $display("[%0d] core reset released", cycle);
      end
    join_none
    forbid_ack_in_core_reset($sformatf("%s of %04h taken as the core reset began", access_kind(write), address));
    if (last_ack_cycle <= release_cycle)
      fail($sformatf("access to %04h taken as the core reset began completed before it ended", address));
    $display("[%0d] %s of %04h taken as the core reset began acknowledged %0d cycles after it ended", cycle,
             access_kind(write), address, last_ack_cycle - release_cycle);
  endtask

  task automatic test_reset_register_access();
    logic [31:0] data;
    $display("reset_register_access: register accesses raised while the core is in reset");

    // Write CONTROL during a long core reset
    access_in_core_reset(1'b1, CONTROL, 32'h5, 400, data);
    note_control_write(32'h5);
    wait_core_reset_done();
    expect_register(CONTROL, 32'h5, "CONTROL after a write raised during the core reset");
    wait_bursts(3);

    // Read INFO during a long core reset, after a read that leaves 9 on reg_rdata
    set_control(32'h9);
    expect_register(CONTROL, 32'h9, "CONTROL");
    access_in_core_reset(1'b0, INFO, '0, 400, data);
    if (data !== MONTHS)
      fail($sformatf("read of INFO raised during the core reset returned %08h, expected %08h", data, MONTHS));
    $display("[%0d] read of INFO raised during the core reset returned %08h", cycle, data);
    wait_core_reset_done();
    wait_bursts(2);

    // Take a request as the reset begins, at four distances before the taking edge
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      value = (i % 2) ? 32'hD : 32'h5;
      access_before_core_reset(1'b1, CONTROL, value, 0.5 + i, 100);
      note_control_write(value);
      wait_core_reset_done();
      expect_register(CONTROL, value, "CONTROL after a write taken as the core reset began");
      expect_register(INFO, MONTHS, "INFO");
      access_before_core_reset(1'b0, CONTROL, '0, 0.5 + i, 100);
      if (background_data !== 32'h9)
        fail($sformatf("read of CONTROL taken as the core reset began returned %08h, expected the reset value 00000009",
                       background_data));
      wait_core_reset_done();
      wait_bursts(2);
    end
    set_control(32'h9);
    quiesce();
    check_counters();
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    int bursts_before;
    int taken_before;
    $display("reg_reset: register reset alone with transfers in flight");
    start_traffic(TRAFFIC_NORMAL, 10);
    set_control(32'hD);
    wait_bursts(3);
    for (int i = 0; i < 24; i++) begin
      logic [31:0] value;
      value = (i % 2) ? 32'hD : 32'h5;
      if (i % 2 == 0)
        expect_register(INFO, MONTHS, "INFO");
      start_background(i % 2 == 1, (i % 2) ? CONTROL : INFO, control_shadow);
      #(2.9 + 5.3 * (i % 8));
      bursts_before = bursts_done;
      taken_before = taken_count();
      reg_rst_n = 1'b0;
      $display("[%0d] register reset asserted", cycle);

      // Short pulses end while the core may still hold ack_level for the abandoned transfer
      repeat ((i % 3 == 2) ? 12 : 1 + i % 3) @(posedge reg_clk);
      if (i % 3 == 2) begin
        if (bursts_done <= bursts_before || taken_count() <= taken_before)
          fail("market data or bursts stopped during the register reset");
        $display("[%0d] %0d bursts and %0d beats passed during the register reset", cycle,
                 bursts_done - bursts_before, taken_count() - taken_before);
      end
      #1.1;
      reg_rst_n = 1'b1;
      $display("[%0d] register reset released", cycle);

      // Access in the first cycle after the reset
      wait_background();
      if (!background_aborted && i % 2 == 0 && background_data !== MONTHS)
        fail($sformatf("read of INFO completed with %08h", background_data));
      if (i % 2 == 0)
        expect_register(CONTROL, control_shadow, "CONTROL in the first access after the register reset");
      set_control(value);
      expect_register(CONTROL, value, "CONTROL after the register reset");
      wait_bursts(2);
    end

    // A path-window read that meets the path builder's writes waits for them, and a register reset that
    // reaches the core while it waits withdraws the access, which must then end with no acknowledge. The
    // writes of a recompute come with its burst, so each read is raised a little later after a burst, and
    // in the later reads the reset reaches the core during the wait.
    for (int i = 0; i < 8; i++) begin
      int number;
      logic [63:0] expected;
      wait_bursts(1);
      number = expected_number - 1;
      expected = expected_path[BID][number % 16][i];
      wait_cycles(14 + 2 * i);
      start_background(1'b0, BID_PATH_WINDOW + 16'(2 * ((number % 16) * 16 + i)), '0);
      wait (reg_req === 1'b1);
      #(0.3 + 0.4 * i);
      reg_rst_n = 1'b0;
      $display("[%0d] register reset asserted during a path-window read", cycle);
      repeat (2) @(posedge reg_clk);
      #1.1;
      reg_rst_n = 1'b1;
      wait_background();
      if (!background_aborted && expected[2:0] != 0 && background_data !== expected[31:0])
        fail($sformatf("bid path read of recompute %0d month %0d completed with %08h, expected %08h", number, i,
                       background_data, expected[31:0]));
      check_path(number, i, BID);
    end
    quiesce();
    check_counters();
  endtask

  task automatic test_backpressure();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    $display("backpressure: ib_ready toggled and held low");
    start_traffic(TRAFFIC_NORMAL, 30);
    ib_mode = IB_RANDOM;
    wait_bursts(20);
    ib_mode = IB_LOW;
    wait_cycles(400);
    reg_read(RECOMPUTES, first);
    wait_cycles(600);
    reg_read(RECOMPUTES, second);
    if (first != second)
      fail($sformatf("recomputes kept starting with ib_ready low (%0d then %0d)", first, second));
    $display("[%0d] scheduler waits at %0d recomputes while ib_ready is low", cycle, second);
    ib_mode = IB_RANDOM;
    wait_bursts(15);
    ib_mode = IB_LOW;
    wait_cycles(700);
    ib_mode = IB_HIGH;
    wait_bursts(10);
    ib_mode = IB_RANDOM;
    quiesce();
    ib_mode = IB_HIGH;
    check_counters();
    stop_engine(2);
    expect_register(RECOMPUTES, expected_number - 1, "RECOMPUTES");
    expect_register(LAST_CUT, last_cut, "LAST_CUT");
    reg_read(STATUS, data);
    if (data[0] || data[2])
      fail($sformatf("STATUS reads %08h with the engine stopped and the pair buffer empty", data));
    set_control(32'h9);
    wait_bursts(2);
  endtask

  task automatic test_windows();
    int latency;
    int worst;
    int a;
    int b;
    logic [127:0] first_word;
    logic [127:0] second_word;
    logic [31:0] part;
    $display("windows: edge-table reads with the update lane fully booked, and the snapshot rule");
    expect_register(INFO, MONTHS, "INFO");
    expect_register(CONTROL, 32'h9, "CONTROL");
    expect_register(16'h0007, 0, "unlisted address");
    reg_write(INFO, 32'hFFFF);
    expect_register(INFO, MONTHS, "INFO after a write");
    expect_write_keeps_read_data(CONTROL, 32'h9);
    expect_write_keeps_read_data(16'h0007, 32'h1);
    expect_register(EDGE_WINDOW + 16'd5, 0, "edge window part 5");

    // Every word of the edge table is hidden after the reset, the unused (b,a) addresses too
    for (int w = 0; w < 256; w++) begin
      reg_read(EDGE_WINDOW + 16'(8 * w), part);
      reg_read(EDGE_WINDOW + 16'(8 * w + 4), part);
      if (part !== 0)
        fail($sformatf("edge window word %0d shows valid %08h before any quote", w, part));
    end
    $display("[%0d] all 256 edge-table words read valid 0 after the reset", cycle);

    traffic_avoid_pair = 16 * 2 + 11;
    start_traffic(TRAFFIC_FAR, 0);
    wait_bursts(3);
    worst = 0;
    for (int i = 0; i < 40; i++) begin
      a = random_range(0, MONTHS - 1);
      b = random_range(a, MONTHS - 1);
      check_edge(a, b, latency);
      if (latency > worst)
        worst = latency;
      if (latency > EDGE_ACK_BOUND)
        fail($sformatf("edge-table read acknowledged after %0d reg_clk cycles, bound %0d", latency, EDGE_ACK_BOUND));
    end
    $display("[%0d] 40 edge-table reads under full load, slowest acknowledge %0d reg_clk cycles (bound %0d)", cycle,
             worst, EDGE_ACK_BOUND);

    // Snapshot: part 0 captures, a new quote lands, parts 1..4 still give the captured word
    traffic_on = 0;
    wait_sent();
    first_word = quote_word(2, 11, 1, -77, 5, 1, -70, 6);
    second_word = quote_word(2, 11, 1, -66, 8, 1, -60, 9);
    send(first_word);
    wait_cycles(EDGE_MARGIN_CYCLES);
    reg_read(EDGE_WINDOW + 16'(8 * (16 * 2 + 11)), part);
    if (part !== first_word[31:0])
      fail($sformatf("edge window part 0 reads %08h, expected %08h", part, first_word[31:0]));
    send(second_word);
    wait_sent();
    for (int p = 1; p < 5; p++) begin
      reg_read(EDGE_WINDOW + 16'(8 * (16 * 2 + 11) + p), part);
      if (part !== ((p == 4) ? 32'd1 : first_word[32 * p +: 32]))
        fail($sformatf("edge window part %0d reads %08h after a new quote, expected the captured copy", p, part));
      wait_cycles(EDGE_MARGIN_CYCLES / 4);
    end
    reg_read(EDGE_WINDOW + 16'(8 * (16 * 4 + 5) + 1), part);
    if (part !== first_word[63:32])
      fail("edge window part 1 of another pair does not return the captured copy");
    $display("[%0d] parts 1..4 return the word captured by part 0", cycle);
    wait_cycles(EDGE_MARGIN_CYCLES);
    expect_edge(2, 11, 1, second_word);
    quiesce();

    // Read (0,15) in entry 4 before its write-back
    $display("[%0d] edge-table reads of quotes waiting in the pair buffer", cycle);
    run_sweeps(3);
    for (int phase = 0; phase < 56; phase++) begin
      wait_phase(phase);
      fill_pair_buffer();

      // Later reads meet the write-backs that follow the lane reads
      wait_cycles(4 * (phase % 4));
      check_edge(0, 15, latency);
    end
    $display("[%0d] 56 reads of (0,15) with quotes waiting in the pair buffer match its recent quotes", cycle);
    run_sweeps(2);
    quiesce();
    check_counters();
  endtask

  task automatic test_pair_buffer();
    int entry;
    int latency;
    $display("pair_buffer: edge-table reads of every pair-buffer entry while the other entries wait");
    run_sweeps(3);
    for (int round = 0; round < 16; round++) begin
      entry = round % 8;
      wait_phase(0);
      fill_pair_buffer();

      // The first read of each pair takes port cycle 45, which slot 47 leaves free, while entries 0 to 4
      // still wait for their lane reads. The second, 9 cycles later, takes port cycle 51, after the last
      // lane read of the closed cut and ahead of all eight write-backs.
      wait_cycles((round < 8) ? 0 : 9);
      check_edge(BUFFERED_A[entry], BUFFERED_B[entry], latency);
    end
    $display("[%0d] reads of the pairs in entries 0 to 7 match their recent quotes", cycle);
    run_sweeps(2);
    quiesce();
    check_counters();
  endtask

  // Front-month spreads that book slots 22 to 37 of one timeline, then (2,12), which finds no slot there
  localparam int FRONT_A [15] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 2};
  localparam int FRONT_B [15] = '{8, 9, 10, 11, 12, 13, 14, 15, 10, 11, 12, 13, 14, 15, 12};

  // Wait for the next header and return its cycle, with market data idle so that the next beat queued is
  // offered the given number of cycles after it
  task automatic idle_after_header(int offset, output longint header);
    int headers;
    headers = header_cycles.size();
    while (header_cycles.size() == headers)
      @(posedge clk);
    header = header_cycles[headers];
    send_idle(offset - int'(cycle - header) - 2);
  endtask

  // Return the longest run of offered cycles with md_ready low that starts within three cycles of the given
  // cycle, until the driver's queue is empty
  task automatic measure_stall(longint from, output int longest);
    int run;
    run = 0;
    longest = 0;
    while (md_queue.size() > 0 || md_valid) begin
      @(posedge clk);
      if (md_valid && !md_ready)
        run++;
      else
        run = 0;
      if (run > longest && cycle - run + 1 <= from + 3)
        longest = run;
    end
  endtask

  task automatic test_pair_buffer_full();
    longint header;
    int first;
    int stall;
    bit ninth;
    string last_name;
    logic [127:0] second_word[8];
    logic [127:0] last_word;
    $display("pair_buffer_full: quotes on a full pair buffer, a ninth pair and a replacement");
    for (int m = 0; m < MONTHS; m++)
      send_quote(m, m, 1, 10000, 40, 1, 10100, 40);
    quiesce();

    // Start the front spreads at five phases for each kind of last quote. With the first beat taken 33 to
    // 37 cycles after a header, the 14 spreads miss the running timeline and book slots 22 to 37 of the
    // next one, and (2,12) closes the cut after that timeline has begun.
    for (int round = 0; round < 10; round++) begin
      ninth = round < 5;
      last_name = ninth ? "ninth pair (1,10)" : "second quote on (0,12)";
      idle_after_header(33 + round % 5, header);
      first = taken_count();
      for (int i = 0; i < 15; i++)
        send_quote(FRONT_A[i], FRONT_B[i], 1, -30 + i, 10 + i, 1, 30 - i, 10 + i);

      // Quote (0,8) to (0,15) again into entries 0 to 7, with (0,8) the best leg for months 0 and 8
      for (int b = 8; b < 16; b++) begin
        second_word[b - 8] = (b == 8) ? quote_word(0, 8, 1, 60 + round, 30, 1, 70 + round, 30)
                                      : quote_word(0, b, 1, -10 - b - round, 20, 1, 10 + b + round, 20);
        send(second_word[b - 8]);
      end

      // Offer the ninth pair or a second quote on (0,12), then outrights behind it
      last_word = quote_word(ninth ? 1 : 0, ninth ? 10 : 12, 1, 5 + round, 25, 1, 15 + round, 25);
      send(last_word);
      if (!ninth)
        second_word[4] = last_word;
      for (int m = 0; m < 6; m++)
        send_quote(m, m, 1, 10000, 40, 1, 10100, 40);

      // Check the phase and the stall behind the last quote
      while (taken_count() < first + 24)
        @(posedge clk);
      if (taken_cycle[first] != header + 33 + round % 5)
        fail($sformatf("first front spread taken %0d cycles after the header, expected %0d",
                       taken_cycle[first] - header, 33 + round % 5));
      measure_stall(taken_cycle[first + 23], stall);
      $display("[%0d] %s: md_ready low for %0d cycles after it is taken", cycle, last_name, stall);

      // The buffer is full until a write-back after the lane read of (0,8) in port cycle 20, and the closed
      // cut's lane reads take every port cycle from 22 to 35 but 29, so no beat can be promised a port
      // cycle for at least 12 cycles while the ninth pair waits.
      if (ninth && stall < 12)
        fail($sformatf("md_ready low for only %0d cycles while the ninth pair waits for an entry", stall));

      // Compare the buffered pairs with their latest quotes once every cut holds them
      quiesce();
      if (ninth) begin
        expect_edge(0, 8, 1, second_word[0]);
        expect_edge(1, 10, 1, last_word);
      end else begin
        for (int b = 8; b < 16; b++)
          expect_edge(0, b, 1, second_word[b - 8]);
      end
    end
    check_counters();
  endtask

  task automatic test_workload();
    int bursts;
    int first;
    int last;
    real mean;
    int latency;
    if (!$value$plusargs("bursts=%d", bursts))
      bursts = 1000;
    $display("workload: sustained random traffic for %0d bursts with two sweeps", bursts);
    burst_print_every = 50;
    start_traffic(TRAFFIC_NORMAL, 0);
    wait_bursts(3);
    first = header_cycles.size() - 1;
    for (int i = 0; i < bursts / 40; i++) begin
      int a;
      int b;
      wait_bursts(40);
      a = random_range(0, MONTHS - 1);
      b = random_range(a, MONTHS - 1);
      check_edge(a, b, latency);

      // Read one chain of a recent recompute, well within the 16 that the path memories keep
      wait_bursts(1);
      check_path(expected_number - 1, a, i % 2);
    end
    $display("[%0d] edge windows and leg chains read back during the workload match", cycle);
    last = header_cycles.size() - 1;
    mean = real'(header_cycles[last] - header_cycles[first]) / real'(last - first);
    $display("[%0d] %0d bursts, %0d beats taken, %0d rejected", cycle, last - first, taken_count(), rejected_count);
    $display("FIGURE recompute_cycles %0.2f", mean);
    if (mean > 40.0)
      fail($sformatf("mean interval between bursts is %0.2f cycles, above 40", mean));
    quiesce();
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "tiebreak": test_tiebreak();
      "visited": test_visited();
      "range": test_range();
      "sweeps": test_sweeps();
      "far_pair": test_far_pair();
      "front_burst": test_front_burst();
      "repeat_pair": test_repeat_pair();
      "core_reset": test_core_reset();
      "reset_register_access": test_reset_register_access();
      "reg_reset": test_reg_reset();
      "backpressure": test_backpressure();
      "windows": test_windows();
      "pair_buffer": test_pair_buffer();
      "pair_buffer_full": test_pair_buffer_full();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Return the core and the bench's traffic settings to their state after the first reset
  task automatic restart_core();
    traffic_on = 0;
    wait_sent();
    ib_mode = IB_HIGH;
    traffic_avoid_pair = -1;
    burst_print_every = 1;
    core_reset_pulse(10);
    wait_core_reset_done();
    wait_bursts(1);
  endtask

  // Main sequence
  initial begin
    int list_start;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    md_valid = 1'b0;
    md_data = '0;
    ib_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int i = 0; i < 16; i++)
      expected_path_number[i] = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state | 1;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // Reset both domains
    #23.3;
    reg_rst_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    wait_core_reset_done();
    wait_bursts(1);

    // Run the listed tests in turn, each after a core reset
    list_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (list_start > 0)
          restart_core();
        run_test(test_name.substr(list_start, i - 1));
        list_start = i + 1;
      end
    end

    $display("[%0d] %0d bursts checked, %0d beats taken", cycle, bursts_done, taken_count());
    $display("BENCH PASS");
    $finish;
  end

endmodule
