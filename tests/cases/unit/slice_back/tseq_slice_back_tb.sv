`timescale 1ns / 1ps

module tseq_slice_back_tb;

  localparam int IDLE  = 0;
  localparam int ARMED = 1;
  localparam int RUN   = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [1:0]   res_valid = '0;
  logic [31:0]  res_word0 = '0;
  logic [31:0]  res_word1 = '0;
  logic         res_locked = 1'b0;
  logic         loop_locked = 1'b0;
  logic         slip_zero = 1'b0;
  logic         slip_two = 1'b0;
  logic [63:0]  vec_data = '0;
  logic         vec_last = 1'b0;
  logic         vec_valid = 1'b0;
  logic [1:0]   vec_credit;
  logic [31:0]  pe_fail;
  logic         pe_lock;
  logic [1:0]   flog_valid;
  logic [61:0]  flog_rec0;
  logic [61:0]  flog_rec1;
  logic         evt_lock;
  logic         evt_busy;
  logic         evt_done;
  logic         evt_error;
  logic [15:0]  match_word = 16'hA5C3;
  logic [15:0]  match_mask = 16'h0000;
  logic [8:0]   start_level = 9'd248;
  logic         arm = 1'b0;
  logic         disarm = 1'b0;
  logic         clear_counts = 1'b0;
  logic         clear_underrun = 1'b0;
  logic         clear_lock_lost = 1'b0;
  logic [1:0]   state;
  logic         done;
  logic         underrun;
  logic         lock_lost;
  logic [8:0]   occupancy;
  logic [31:0]  compare_count;
  logic [31:0]  slip_count;
  logic [31:0]  record_count;
  logic [28:0]  vector_index;
  logic [511:0] fail_count;
  logic [31:0]  lock_stats;
  logic         bist_active;
  logic         bist_wr_en;
  logic [6:0]   bist_wr_addr;
  logic         bist_wr_value;
  logic         bist_rd_en;
  logic [6:0]   bist_rd_addr;
  logic [63:0]  rd_data0;
  logic [63:0]  rd_data1;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [1:0]   mbist_fail;

  tseq_slice_back dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en_i        (1'b0),
    .res_valid_i      (res_valid),
    .res_word0_i      (res_word0),
    .res_word1_i      (res_word1),
    .res_locked_i     (res_locked),
    .loop_locked_i    (loop_locked),
    .slip_zero_i      (slip_zero),
    .slip_two_i       (slip_two),
    .vec_data_i       (vec_data),
    .vec_last_i       (vec_last),
    .vec_valid_i      (vec_valid),
    .vec_credit_o     (vec_credit),
    .pe_fail_o        (pe_fail),
    .pe_lock_o        (pe_lock),
    .flog_valid_o     (flog_valid),
    .flog_rec0_o      (flog_rec0),
    .flog_rec1_o      (flog_rec1),
    .evt_lock_o       (evt_lock),
    .evt_busy_o       (evt_busy),
    .evt_done_o       (evt_done),
    .evt_error_o      (evt_error),
    .match_word_i     (match_word),
    .match_mask_i     (match_mask),
    .start_level_i    (start_level),
    .arm_i            (arm),
    .disarm_i         (disarm),
    .clear_counts_i   (clear_counts),
    .clear_underrun_i (clear_underrun),
    .clear_lock_lost_i(clear_lock_lost),
    .state_o          (state),
    .done_o           (done),
    .underrun_o       (underrun),
    .lock_lost_o      (lock_lost),
    .occupancy_o      (occupancy),
    .compare_count_o  (compare_count),
    .slip_count_o     (slip_count),
    .record_count_o   (record_count),
    .vector_index_o   (vector_index),
    .fail_count_o     (fail_count),
    .lock_stats_o     (lock_stats),
    .bist_active_i    (bist_active),
    .bist_wr_en_i     (bist_wr_en),
    .bist_wr_addr_i   (bist_wr_addr),
    .bist_wr_value_i  (bist_wr_value),
    .bist_rd_en_i     (bist_rd_en),
    .bist_rd_addr_i   (bist_rd_addr),
    .rd_data0_o       (rd_data0),
    .rd_data1_o       (rd_data1)
  );

  tseq_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_start_i(mbist_start),
    .mbist_done_o (mbist_done),
    .mbist_fail_o (mbist_fail),
    .active_o     (bist_active),
    .wr_en_o      (bist_wr_en),
    .wr_addr_o    (bist_wr_addr),
    .wr_value_o   (bist_wr_value),
    .rd_en_o      (bist_rd_en),
    .rd_addr_o    (bist_rd_addr),
    .rd_data0_i   (rd_data0),
    .rd_data1_i   (rd_data1)
  );

  int errors = 0;
  int neg = 0;

  // expected outputs per window, indexed by the negedge that drove it
  typedef struct {
    logic [1:0]  credit;
    logic [1:0]  flog_valid;
    logic [61:0] rec0;
    logic [61:0] rec1;
    logic [31:0] pe_fail;
    logic [31:0] fail0;
    logic [31:0] fail1;
    int          compares;
  } expect_t;

  typedef struct {
    int state;
    bit done;
    bit underrun;
    bit lock_lost;
  } status_t;

  expect_t expect_at [int];
  int      record_lag [int];
  status_t status_at [int];

  // vectors sent, in order, with the negedge that drove each
  logic [63:0] sent_data [$];
  bit          sent_last [$];
  int          sent_neg [$];
  logic [64:0] to_send [$];
  int          credits = 256;
  int          compares_seen = 0;
  int          records_seen = 0;

  // reference model at DUT-cycle level
  int m_state = IDLE;
  int m_ptr = 0;
  int m_index = 0;
  bit m_done = 0;
  bit m_underrun = 0;
  bit m_lock_lost = 0;
  int m_compares = 0;
  int m_records = 0;
  int m_compare_total = 0;
  int m_slip_zero = 0;
  int m_slip_two = 0;
  int m_record_total = 0;
  int m_fail_count [32] = '{default: 0};
  int m_lock_losses = 0;
  int m_matches = 0;
  bit m_locked_before = 0;

  // lock fall and entry to RUN per window, counted at its P7
  typedef struct {
    bit lock_fall;
    bit run_entry;
  } stats_t;

  stats_t stats_at [int];

  // called before this negedge's send, so every vector sent so far is written
  // by the time the window reaches the pointer
  function automatic int available();
    return sent_data.size();
  endfunction

  function automatic bit start_ok();
    int avail = available();
    if (avail - m_ptr >= int'(start_level)) begin
      return 1;
    end
    for (int g = m_ptr; g < avail; g++) begin
      if (sent_last[g]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit strobe_a_match(logic [31:0] word);
    logic [15:0] strobe_a;
    for (int pin = 0; pin < 16; pin++) begin
      strobe_a[pin] = word[2 * pin];
    end
    return ((strobe_a ^ match_word) & ~match_mask) == 16'h0;
  endfunction

  function automatic void model_window(int n, int edges, bit locked, logic [31:0] word0, logic [31:0] word1);
    expect_t e;
    logic [31:0] words [2];
    int first = 0;
    int last_lane = -1;
    stats_t stats;
    int state_before = m_state;
    words[0] = word0;
    words[1] = word1;
    e.credit = 0;
    e.flog_valid = 0;
    e.rec0 = 'x;
    e.rec1 = 'x;
    e.pe_fail = 0;
    e.fail0 = 0;
    e.fail1 = 0;
    e.compares = 0;
    stats.lock_fall = (m_state == ARMED || m_state == RUN) && m_locked_before && !locked;
    m_locked_before = locked;
    if (m_state == ARMED) begin
      first = edges;
      if (locked && start_ok()) begin
        for (int lane = 0; lane < edges; lane++) begin
          if (strobe_a_match(words[lane])) begin
            m_state = RUN;
            first = lane + 1;
            break;
          end
        end
      end
      if (m_state == RUN) begin
        last_lane = edges - 1;
      end
    end else if (m_state == RUN) begin
      if (!locked) begin
        m_lock_lost = 1;
        m_state = ARMED;
      end else begin
        last_lane = edges - 1;
      end
    end
    for (int lane = first; lane <= last_lane; lane++) begin
      logic [31:0] fail;
      if (m_ptr >= available()) begin
        m_underrun = 1;
        m_state = ARMED;
        break;
      end
      fail = (words[lane] ^ sent_data[m_ptr][31:0]) & ~sent_data[m_ptr][63:32];
      e.credit++;
      e.pe_fail |= fail;
      e.compares++;
      if (lane == 0) begin
        e.fail0 = fail;
      end else begin
        e.fail1 = fail;
      end
      m_compares++;
      if (fail != 0) begin
        m_records++;
        e.flog_valid[lane] = 1'b1;
        if (lane == 0) begin
          e.rec0 = {1'b0, 29'(m_index), fail};
        end else begin
          e.rec1 = {1'b1, 29'(m_index), fail};
        end
      end
      if (sent_last[m_ptr]) begin
        m_ptr++;
        m_index = 0;
        m_done = 1;
        m_state = IDLE;
        break;
      end
      m_ptr++;
      m_index++;
    end
    stats.run_entry = state_before == ARMED && m_state == RUN;
    expect_at[n] = e;
    stats_at[n] = stats;
  endfunction

  // commands and windows for the coming negedge
  int          next_edges = 0;
  bit          next_locked = 1;
  logic [31:0] next_word0 = '0;
  logic [31:0] next_word1 = '0;
  bit          next_arm = 0;
  bit          next_disarm = 0;
  bit          next_clear_counts = 0;
  bit          zero_words = 0;
  int          send_rate = 100;
  bit          next_clear_underrun = 0;
  bit          next_clear_lock_lost = 0;

  function automatic void check(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR neg %0d %s: got %h want %h", neg, what, got, want);
      end
    end
  endfunction

  // directed checks print every miss
  function automatic void expect_value(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR neg %0d %s: got %h want %h", neg, what, got, want);
    end
  endfunction

  logic [64:0] item;

  always @(negedge clk) begin
    neg++;
    if (rst_n) begin
      // credits and conservation: credits held + buffered + in flight = 256
      if (expect_at.exists(neg - 2)) begin
        check("credit", 64'(vec_credit), 64'(expect_at[neg - 2].credit));
      end
      if (status_at.exists(neg - 1)) begin
        check("state", 64'(state), 64'(status_at[neg - 1].state));
        check("done", 64'(done), 64'(status_at[neg - 1].done));
        check("underrun", 64'(underrun), 64'(status_at[neg - 1].underrun));
        check("lock_lost", 64'(lock_lost), 64'(status_at[neg - 1].lock_lost));
        status_at.delete(neg - 1);
      end
      // slips of the previous window, unless a clear met them
      if (clear_counts) begin
        m_slip_zero = 0;
        m_slip_two = 0;
      end else begin
        m_slip_zero += int'(slip_zero);
        m_slip_two += int'(slip_two);
      end
      check("slip count", 64'(slip_count), 64'({16'(m_slip_two), 16'(m_slip_zero)}));
      check("lock stats", 64'(lock_stats), 64'({16'(m_matches), 16'(m_lock_losses)}));
      credits += vec_credit;
      check("conservation", 64'(credits + occupancy + dut.u_buffer.vec_valid_q), 64'd256);
      if (expect_at.exists(neg - 3)) begin
        check("pe_fail", 64'(pe_fail), 64'(expect_at[neg - 3].pe_fail));
        check("flog_valid", 64'(flog_valid), 64'(expect_at[neg - 3].flog_valid));
        if (flog_valid[0]) begin
          check("rec0", 64'(flog_rec0), 64'(expect_at[neg - 3].rec0));
        end
        if (flog_valid[1]) begin
          check("rec1", 64'(flog_rec1), 64'(expect_at[neg - 3].rec1));
        end
        records_seen += int'(flog_valid[0]) + int'(flog_valid[1]);
        // records are counted one cycle after the other counters
        record_lag[neg - 3] = int'(expect_at[neg - 3].fail0 != 0) + int'(expect_at[neg - 3].fail1 != 0);
        if (clear_counts) begin
          m_compare_total = 0;
          m_record_total = 0;
          m_fail_count = '{default: 0};
          record_lag[neg - 3] = 0;
        end else begin
          m_compare_total += expect_at[neg - 3].compares;
          if (record_lag.exists(neg - 4)) begin
            m_record_total += record_lag[neg - 4];
          end
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            m_fail_count[bit_index] += int'(expect_at[neg - 3].fail0[bit_index]) + int'(expect_at[neg - 3].fail1[bit_index]);
            if (m_fail_count[bit_index] > 65535) begin
              m_fail_count[bit_index] = 65535;
            end
          end
        end
        expect_at.delete(neg - 3);
        record_lag.delete(neg - 4);
        check("compare count", 64'(compare_count), 64'(m_compare_total));
        check("record count", 64'(record_count), 64'(m_record_total));
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          check($sformatf("fail count %0d", bit_index), 64'(fail_count[16 * bit_index +: 16]), 64'(m_fail_count[bit_index]));
        end
      end
    end

    // commands take effect before this negedge's window
    arm = next_arm;
    disarm = next_disarm;
    clear_counts = next_clear_counts;
    clear_underrun = next_clear_underrun;
    clear_lock_lost = next_clear_lock_lost;
    if (next_disarm) begin
      m_state = IDLE;
    end else if (next_arm) begin
      m_state = ARMED;
    end
    if (next_arm && !next_disarm) begin
      m_done = 0;
      m_underrun = 0;
      m_lock_lost = 0;
    end

    // the previous window's P7 meets this cycle's commands. A clear drops its
    // events, and an arm or disarm keeps the slice out of RUN
    if (stats_at.exists(neg - 1)) begin
      if (next_clear_counts) begin
        m_lock_losses = 0;
        m_matches = 0;
      end else begin
        if (stats_at[neg - 1].lock_fall && m_lock_losses < 65535) begin
          m_lock_losses++;
        end
        if (stats_at[neg - 1].run_entry && !next_arm && !next_disarm && m_matches < 65535) begin
          m_matches++;
        end
      end
      stats_at.delete(neg - 1);
    end else if (next_clear_counts) begin
      m_lock_losses = 0;
      m_matches = 0;
    end
    if (next_clear_underrun) begin
      m_underrun = 0;
    end
    if (next_clear_lock_lost) begin
      m_lock_lost = 0;
    end
    next_arm = 0;
    next_disarm = 0;
    next_clear_counts = 0;
    next_clear_underrun = 0;
    next_clear_lock_lost = 0;
    if (rst_n) begin
      status_at[neg] = '{m_state, m_done, m_underrun, m_lock_lost};
    end

    res_valid = next_edges == 2 ? 2'b11 : next_edges == 1 ? 2'b01 : 2'b00;
    res_word0 = next_word0;
    res_word1 = next_word1;
    res_locked = next_locked;
    loop_locked = next_locked;
    slip_zero = rst_n && next_locked && next_edges == 0;
    slip_two = rst_n && next_locked && next_edges == 2;
    if (rst_n) begin
      model_window(neg, next_edges, next_locked, next_word0, next_word1);
    end
    next_edges = 0;

    // vector source, sending against credits
    vec_valid = 1'b0;
    if (rst_n && credits > 0 && to_send.size() > 0 && $urandom_range(0, 99) < send_rate) begin
      item = to_send.pop_front();
      vec_valid = 1'b1;
      vec_last = item[64];
      vec_data = item[63:0];
      credits--;
      sent_data.push_back(item[63:0]);
      sent_last.push_back(item[64]);
      sent_neg.push_back(neg);
    end
  end

  // last vectors written straight into the head or second place
  int head_bypass = 0;
  int second_bypass = 0;

  always @(posedge clk) begin
    if (dut.u_pointer.write_i && dut.u_pointer.write_last_i) begin
      head_bypass += int'(dut.u_pointer.left_none);
      second_bypass += int'(dut.u_pointer.left_one);
    end
  end

  // scenario helpers
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] quiet_word();
    logic [31:0] word = zero_words ? 32'h0 : $urandom();
    // strobe-A bit of pin 15 differs from the match word
    word[30] = ~match_word[15];
    return word;
  endfunction

  function automatic logic [31:0] match_data();
    logic [31:0] word = $urandom();
    for (int pin = 0; pin < 16; pin++) begin
      word[2 * pin] = match_word[pin];
    end
    return word;
  endfunction

  function automatic void queue_pattern(int length, bit with_last, int masked_every = 0);
    for (int k = 0; k < length; k++) begin
      logic [63:0] data = {$urandom(), $urandom()};
      if (masked_every != 0 && k % masked_every == 0) begin
        data[63:32] = '1;
      end
      to_send.push_back({with_last && k == length - 1, data});
    end
  endfunction

  function automatic void queue_all_fail(int length);
    for (int k = 0; k < length; k++) begin
      logic [63:0] data = {32'h0, 32'hFFFF_FFFF};
      // pin-strobe 1 lags the others by one count
      if (k == 0) begin
        data[33] = 1'b1;
      end
      to_send.push_back({k == length - 1, data});
    end
  endfunction

  task automatic window(int edges, bit locked = 1, int match_lane = -1);
    @(posedge clk);
    next_edges = edges;
    next_locked = locked;
    next_word0 = match_lane == 0 ? match_data() : quiet_word();
    next_word1 = match_lane == 1 ? match_data() : quiet_word();
  endtask

  task automatic idle(int count);
    repeat (count) window(0);
  endtask

  task automatic do_arm();
    @(posedge clk);
    next_arm = 1;
  endtask

  task automatic wait_filled(int level);
    while (occupancy < 9'(level)) begin
      idle(1);
    end
    idle(2);
  endtask

  task automatic run_until_idle(int edges, int limit);
    int count = 0;
    while ((m_state != IDLE) && count < limit) begin
      window(edges);
      count++;
    end
    idle(4);
  endtask

  task automatic expect_model(string what);
    idle(4);
    check({what, " compares"}, 64'(compare_count), 64'(m_compare_total));
    check({what, " records"}, 64'(records_seen), 64'(m_records));
    $display("%s: %0d compares, %0d records, index %0d, errors %0d", what, m_compares, m_records, vector_index, errors);
  endtask

  int pick;
  int edges;
  int lane;
  int cycles;
  int phase_start;

  initial begin
    tick(4);
    @(negedge clk);
    rst_n = 1'b1;
    start_level = 9'd8;

    // lane-0 match, one-edge windows
    queue_pattern(30, 1, 7);
    wait_filled(30);
    do_arm();
    idle(2);
    window(1, 1, 0);
    run_until_idle(1, 100);
    check("done after one-edge run", 64'(evt_done), 64'd1);
    expect_model("one-edge lane-0 match");

    // arm and disarm together leave done set
    @(posedge clk);
    next_arm = 1;
    next_disarm = 1;
    idle(3);
    check("arm with disarm: idle", 64'(state), 64'(IDLE));
    check("arm with disarm: done kept", 64'(done), 64'd1);

    // match before lock is ignored, later locked match starts
    queue_pattern(20, 1);
    wait_filled(20);
    do_arm();
    idle(2);
    window(1, 0, 0);
    window(1, 0, 0);
    window(1);
    window(1, 1, 0);
    run_until_idle(1, 100);
    expect_model("match before lock");

    // lane-0 match in a two-edge window, last in lane 0
    queue_pattern(32, 1);
    wait_filled(32);
    do_arm();
    idle(2);
    window(2, 1, 0);
    run_until_idle(2, 100);
    expect_model("two-edge lane-0 match, last in lane 0");

    // lane-0 match in a two-edge window, last in lane 1
    queue_pattern(31, 1);
    wait_filled(31);
    do_arm();
    idle(2);
    window(2, 1, 0);
    run_until_idle(2, 100);
    expect_model("two-edge lane-0 match, last in lane 1");

    // lane-1 match in a two-edge window
    queue_pattern(25, 1);
    wait_filled(25);
    do_arm();
    idle(2);
    window(2, 1, 1);
    run_until_idle(2, 100);
    expect_model("two-edge lane-1 match");

    // lane-0 match in a one-edge window, then two-edge windows
    queue_pattern(20, 1);
    wait_filled(20);
    do_arm();
    idle(2);
    window(1, 1, 0);
    run_until_idle(2, 100);
    expect_model("one-edge match, two-edge run");

    // underrun, then the rest of the pattern and a new match
    start_level = 9'd10;
    queue_pattern(12, 0);
    wait_filled(12);
    do_arm();
    idle(2);
    window(1, 1, 1);
    window(2, 1, 1);
    repeat (14) window(1);
    idle(3);
    check("underrun sticky", 64'(underrun), 64'd1);
    check("error event", 64'(evt_error), 64'd1);
    check("armed after underrun", 64'(state), 64'(ARMED));
    @(posedge clk);
    next_clear_underrun = 1;
    queue_pattern(15, 1);
    wait_filled(15);
    window(1, 1, 0);
    run_until_idle(1, 100);
    check("underrun cleared", 64'(underrun), 64'd0);
    expect_model("underrun and realign");

    // lock lost while running, matches ignored until lock returns
    queue_pattern(40, 1);
    wait_filled(40);
    do_arm();
    idle(2);
    window(1, 1, 0);
    repeat (10) window(1);
    window(2, 0);
    window(1, 0, 0);
    idle(3);
    check("lock lost sticky", 64'(lock_lost), 64'd1);
    check("armed after lock loss", 64'(state), 64'(ARMED));
    window(2, 1, 0);
    run_until_idle(1, 100);
    @(posedge clk);
    next_clear_lock_lost = 1;
    idle(2);
    expect_model("lock lost and realign");

    // two patterns in the buffer at once, the first ending in lane 0
    queue_pattern(9, 1);
    queue_pattern(12, 1);
    wait_filled(21);
    do_arm();
    idle(2);
    window(2, 1, 1);
    run_until_idle(2, 100);
    do_arm();
    idle(2);
    window(1, 1, 0);
    run_until_idle(1, 100);
    expect_model("two patterns buffered");

    // a pattern shorter than the start level starts once its last vector is in
    start_level = 9'd248;
    queue_pattern(6, 1);
    wait_filled(6);
    do_arm();
    idle(2);
    window(1, 1, 0);
    run_until_idle(1, 100);
    check("short pattern done", 64'(done), 64'd1);
    expect_model("short pattern");
    start_level = 9'd8;

    // the same, with a match in every window while the pattern arrives
    start_level = 9'd248;
    do_arm();
    idle(2);
    queue_pattern(5, 1);
    while (m_state == ARMED) begin
      window(1, 1, 0);
    end
    run_until_idle(1, 100);
    check("short pattern, early matches, done", 64'(done), 64'd1);
    expect_model("short pattern with early matches");
    start_level = 9'd8;

    // masked pin in the match: only the masked pin differs
    match_mask = 16'h8000;
    for (int masked_lane = 0; masked_lane < 2; masked_lane++) begin
      queue_pattern(16, 1);
      wait_filled(16);
      do_arm();
      idle(2);
      @(posedge clk);
      next_edges = 2;
      next_word0 = masked_lane == 0 ? match_data() ^ 32'h4000_0000 : quiet_word();
      next_word1 = masked_lane == 1 ? match_data() ^ 32'h4000_0000 : quiet_word();
      run_until_idle(1, 100);
      check("masked match done", 64'(done), 64'd1);
      expect_model("masked pin in the match");
    end
    match_mask = 16'h0000;

    // disarm while running
    queue_pattern(30, 1);
    wait_filled(30);
    do_arm();
    idle(2);
    window(1, 1, 0);
    repeat (5) window(1);
    @(posedge clk);
    next_disarm = 1;
    idle(3);
    check("idle after disarm", 64'(state), 64'(IDLE));
    do_arm();
    idle(2);
    window(1, 1, 0);
    run_until_idle(1, 100);
    expect_model("disarm and re-arm");

    // counter clear one cycle before, in and after the P7 of an accepted match
    match_word = 16'hBEEF;
    start_level = 9'd0;
    for (int offset = -1; offset <= 1; offset++) begin
      @(posedge clk);
      next_clear_counts = 1;
      queue_pattern(20, 1);
      wait_filled(20);
      do_arm();
      idle(2);
      window(1, 1, 0);
      next_clear_counts = offset == -1;
      window(1);
      next_clear_counts = offset == 0;
      window(1);
      next_clear_counts = offset == 1;
      run_until_idle(1, 100);
      expect_value($sformatf("lock stats, clear at match P7 %0d", offset), 64'(lock_stats), offset < 0 ? 64'h0001_0000 : 64'h0);
      expect_model($sformatf("clear at match P7 %0d", offset));
    end

    // match counted from the cycle after its P7
    @(posedge clk);
    next_clear_counts = 1;
    queue_pattern(20, 1);
    wait_filled(20);
    do_arm();
    idle(2);
    window(1, 1, 0);
    window(1);
    @(negedge clk);
    expect_value("lock stats in the match P7", 64'(lock_stats), 64'h0);
    window(1);
    @(negedge clk);
    expect_value("lock stats after the match P7", 64'(lock_stats), 64'h0001_0000);
    run_until_idle(1, 100);
    expect_model("match counted without a clear");
    match_word = 16'hA5C3;
    start_level = 9'd8;

    // streaming run past the buffer size, start level 248, random windows
    start_level = 9'd248;
    queue_pattern(700, 1, 5);
    do_arm();
    idle(2);
    window(1, 1, 0);
    for (int k = 0; k < 2000 && m_state != IDLE; k++) begin
      pick = $urandom_range(0, 99);
      edges = pick < 6 ? 0 : pick < 94 ? 1 : 2;
      lane = -1;
      if (m_state == ARMED && k % 37 == 0 && edges > 0) begin
        lane = $urandom_range(0, edges - 1);
      end
      window(edges, 1, lane);
      if (k == 600) begin
        next_clear_counts = 1;
      end
    end
    idle(4);
    check("streaming run done", 64'(m_state), 64'(IDLE));
    expect_model("streaming with random slips");
    check("credits home", 64'(credits), 64'd256);
    check("buffer empty", 64'(occupancy), 64'd0);

    // trickle: short patterns into a nearly empty buffer, random slips
    start_level = 9'd1;
    send_rate = 45;
    for (int k = 0; k < 40; k++) begin
      queue_pattern($urandom_range(1, 12), 1, 4);
    end
    queue_pattern(1, 1);
    for (int k = 0; k < 4000 && (to_send.size() > 0 || m_ptr < sent_data.size()); k++) begin
      if (m_state == IDLE) begin
        do_arm();
      end
      pick = $urandom_range(0, 99);
      edges = pick < 10 ? 0 : pick < 90 ? 1 : 2;
      lane = -1;
      if (m_state == ARMED && edges > 0) begin
        lane = $urandom_range(0, edges - 1);
      end
      window(edges, 1, lane);
    end
    idle(4);
    send_rate = 100;
    check("trickle drained", 64'(occupancy), 64'd0);
    check("trickle credits home", 64'(credits), 64'd256);
    expect_model("trickle with short patterns");
    $display("last vectors written into the head %0d times, into the second place %0d times", head_bypass, second_bypass);

    // fail counters to saturation, one and two counts a cycle, then cleared
    @(posedge clk);
    next_clear_counts = 1;
    zero_words = 1;
    start_level = 9'd200;
    queue_all_fail(65600);
    wait_filled(250);
    do_arm();
    idle(2);
    window(2, 1, 0);
    phase_start = m_compares;
    while (m_compares - phase_start < 65533) begin
      window(1);
    end
    repeat (3) window(2);
    repeat (3) window(1);
    idle(4);
    check("counter 0 saturated", 64'(fail_count[15:0]), 64'hFFFF);
    check("counter 1 saturated", 64'(fail_count[31:16]), 64'hFFFF);
    run_until_idle(1, 1000);
    @(posedge clk);
    next_clear_counts = 1;
    idle(4);
    check("counters cleared", 64'(fail_count), 64'd0);
    zero_words = 0;
    expect_model("fail counter saturation");

    // memory test of both banks
    begin
      cycles = 0;
      @(posedge clk);
      mbist_start = 1'b1;
      @(posedge clk);
      mbist_start = 1'b0;
      while (!mbist_done && cycles < 3000) begin
        @(posedge clk);
        cycles++;
      end
      check("bist done", 64'(mbist_done), 64'd1);
      check("bist pass", 64'(mbist_fail), 64'd0);
      $display("memory test: %0d cycles, fail %b", cycles + 1, mbist_fail);
    end

    // a corrupted word is found in its bank only
    @(posedge clk);
    mbist_start = 1'b1;
    @(posedge clk);
    mbist_start = 1'b0;
    while (u_bist.element != 3'd2) begin
      @(posedge clk);
    end
    dut.u_buffer.u_bank1.u_macro.mem[100] = 64'h0000_0000_0000_0010;
    while (!mbist_done) begin
      @(posedge clk);
    end
    check("bist finds bank 1", 64'(mbist_fail), 64'd2);

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
