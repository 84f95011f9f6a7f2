module tseq_vector_path_tb;

  localparam int CLK_HALF = 556;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // stream source
  logic [255:0] vs_data = '0;
  logic         vs_last = 1'b0;
  logic         vs_valid = 1'b0;
  logic         vs_ready;
  logic         hold = 1'b0;
  logic [3:0]   enable = 4'hF;

  // between the units
  logic         write_ok;
  logic         write_ok_next;
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_last;
  logic         send_ok;
  logic         send;
  logic [3:0]   send_mask;
  logic [3:0]   dist_valid;
  logic [255:0] dist_data;
  logic         dist_last;
  logic [7:0]   words;
  logic         empty;
  logic [7:0]   credit_return;
  logic [35:0]  credit;
  logic         credits_home;
  logic [255:0] unused_rdata_a;
  logic [255:0] unused_rdata_b;

  logic [3:0]   vec_valid;
  logic [63:0]  vec_data [4];
  logic [3:0]   vec_last;
  logic [1:0]   slice_credit [4];

  tseq_stream_in u_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .vs_data_i      (vs_data),
    .vs_last_i      (vs_last),
    .vs_valid_i     (vs_valid),
    .vs_ready_o     (vs_ready),
    .hold_i         (hold),
    .write_ok_i     (write_ok),
    .write_ok_next_i(write_ok_next),
    .word_valid_o   (word_valid),
    .word_data_o    (word_data),
    .word_last_o    (word_last)
  );

  tseq_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid_i   (word_valid),
    .word_data_i    (word_data),
    .word_last_i    (word_last),
    .write_ok_o     (write_ok),
    .write_ok_next_o(write_ok_next),
    .send_ok_i      (send_ok),
    .send_o         (send),
    .send_mask_i    (send_mask),
    .dist_valid_o   (dist_valid),
    .dist_data_o    (dist_data),
    .dist_last_o    (dist_last),
    .words_o        (words),
    .empty_o        (empty),
    .bist_run_i     (1'b0),
    .bist_ce_i      (1'b0),
    .bist_we_i      (1'b0),
    .bist_addr_i    (6'd0),
    .bist_data_i    (1'b0),
    .bist_rdata_a_o (unused_rdata_a),
    .bist_rdata_b_o (unused_rdata_b)
  );

  tseq_distribute u_distribute (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable_i       (enable),
    .send_i         (send),
    .credit_return_i(credit_return),
    .send_ok_o      (send_ok),
    .send_mask_o    (send_mask),
    .credit_o       (credit),
    .credits_home_o (credits_home)
  );

  // the slice side of the port registers, as far as vectors and credits go
  for (genvar k = 0; k < 4; k++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vec_valid[k] <= 1'b0;
        credit_return[2*k +: 2] <= 2'd0;
      end else begin
        vec_valid[k] <= dist_valid[k];
        credit_return[2*k +: 2] <= slice_credit[k];
      end
      vec_data[k] <= dist_data[64*k +: 64];
      vec_last[k] <= dist_last;
    end
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d, want %0d at cycle %0d", what, got, want, cycle);
      errors++;
    end
  endtask

  // slice models: a buffer of 256, retiring from a start level or from the pattern's last vector
  int          rate = 1;
  int          start_level = 248;
  logic [3:0]  consuming = '0;
  logic [3:0]  started = '0;
  logic [64:0] buffer [4][$];
  int          lasts [4];
  int          received [4];
  int          expect_word [4];
  int          last_seen [4];
  int          retire [4];

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slice_credit[k] = 2'(retire[k]);
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [64:0] vector;
      int          n;
      if (!rst_n) begin
        buffer[k].delete();
        lasts[k] = 0;
        received[k] = 0;
        expect_word[k] = 0;
        last_seen[k] = 0;
        retire[k] = 0;
        started[k] = 1'b0;
      end else begin
        n = 0;
        if (consuming[k] && !started[k] && (buffer[k].size() >= start_level || lasts[k] > 0)) begin
          started[k] = 1'b1;
        end
        if (started[k]) begin
          n = (rate == 3) ? $urandom_range(0, 2) : rate;
          for (int i = 0; i < n; i++) begin
            if (buffer[k].size() == 0 || !started[k]) begin
              n = i;
              break;
            end
            vector = buffer[k].pop_front();
            if (vector[64]) begin
              lasts[k]--;
              started[k] = 1'b0;
            end
          end
        end
        retire[k] = n;
        if (vec_valid[k]) begin
          buffer[k].push_back({vec_last[k], vec_data[k]});
          received[k]++;
          if (vec_data[k] != {32'(k), 32'(expect_word[k])}) begin
            $display("FAIL slice %0d word %h, want index %0d at cycle %0d", k, vec_data[k], expect_word[k], cycle);
            errors++;
          end
          expect_word[k] = vec_last[k] ? 0 : expect_word[k] + 1;
          if (vec_last[k]) begin
            last_seen[k]++;
            lasts[k]++;
          end
          if (buffer[k].size() > 256) begin
            $display("FAIL slice %0d buffer above 256 at cycle %0d", k, cycle);
            errors++;
          end
        end
      end
    end
  end

  // stream driver: word i of a pattern carries i and the slice number in each slice's 64 bits
  longint accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;

  task automatic stream(input int count);
    int   i = 0;
    logic offered = 1'b0;
    logic ready_seen = 1'b0;
    forever begin
      @(negedge clk);
      if (offered && ready_seen) begin
        accepted++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        i++;
      end
      if (i == count) begin
        break;
      end
      vs_valid = 1'b1;
      vs_last = (i == count - 1);
      for (int k = 0; k < 4; k++) begin
        vs_data[64*k +: 64] = {32'(k), 32'(i)};
      end
      offered = 1'b1;
      ready_seen = vs_ready;
    end
    vs_valid = 1'b0;
    vs_last = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int t = 0;
    while (!(empty && !word_valid && vec_valid == 4'd0) && t < limit) begin
      @(negedge clk);
      t++;
    end
    check("staging drained", empty, 1);
  endtask

  task automatic wait_consumed(input int limit);
    int t = 0;
    while (t < limit && (buffer[0].size() + buffer[1].size() + buffer[2].size() + buffer[3].size() != 0
                         || !credits_home)) begin
      @(negedge clk);
      t++;
    end
  endtask

  longint t_accept;
  longint t_valid;

  initial begin
    for (int k = 0; k < 4; k++) begin
      slice_credit[k] = 2'd0;
    end
    repeat (4) @(negedge clk);
    check("ready in reset", vs_ready, 0);
    rst_n = 1'b1;
    @(negedge clk);
    check("ready one cycle after reset", vs_ready, 1);
    check("credit 0 after reset", credit[8:0], 256);

    // latency of a one-word pattern
    fork
      stream(1);
      begin
        while (!(vs_valid && vs_ready)) @(negedge clk);
        t_accept = cycle;
        while (!vec_valid[0]) @(negedge clk);
        t_valid = cycle;
      end
    join
    check("accept to vec_valid", t_valid - t_accept, 5);
    consuming = 4'hF;
    wait_consumed(100);
    consuming = 4'h0;

    // sustained stream across bank swaps, last word in a partly filled bank
    rate = 1;
    consuming = 4'hF;
    accepted = 0;
    first_accept = -1;
    stream(1000);
    $display("sustained: %0d words in %0d cycles", accepted, last_accept - first_accept + 1);
    check("one word a cycle", last_accept - first_accept + 1, 1000);
    wait_consumed(2000);
    for (int k = 0; k < 4; k++) begin
      check("words received", received[k], 1001);
      check("patterns ended", last_seen[k], 2);
      check("credit back to 256", credit[9*k +: 9], 256);
    end
    consuming = 4'h0;

    // random retirement of 0 to 2 vectors a cycle
    rate = 3;
    consuming = 4'hF;
    stream(2000);
    wait_consumed(5000);
    for (int k = 0; k < 4; k++) begin
      check("words received, random", received[k], 3001);
    end
    consuming = 4'h0;

    // a disabled slice receives nothing and blocks nothing
    enable = 4'b1011;
    rate = 1;
    consuming = 4'b1011;
    stream(300);
    wait_consumed(2000);
    check("disabled slice received nothing", received[2], 3001);
    check("disabled slice keeps its credits", credit[26:18], 256);
    check("enabled slice received", received[3], 3301);
    consuming = 4'h0;

    // with no slice enabled the words stay in staging
    enable = 4'h0;
    accepted = 0;
    fork
      stream(200);
      begin
        repeat (300) @(negedge clk);
        check("staging full", words, 128);
        check("ready low", vs_ready, 0);
        check("words accepted", accepted, 129);
        enable = 4'hF;
        consuming = 4'hF;
      end
    join
    wait_consumed(2000);
    check("words received after enable", received[0], 3501);
    consuming = 4'h0;

    // hold drops ready for the next cycle
    @(negedge clk);
    hold = 1'b1;
    @(negedge clk);
    check("ready low under hold", vs_ready, 0);
    hold = 1'b0;
    @(negedge clk);
    check("ready back after hold", vs_ready, 1);

    if (errors == 0) begin
      $display("PASS tseq_vector_path_tb");
    end else begin
      $display("FAIL tseq_vector_path_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tseq_vector_path_tb: watchdog");
    $finish;
  end

endmodule
