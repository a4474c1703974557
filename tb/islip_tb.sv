// Unit testbench of the islip scheduler: the cycle model's vectors, random traffic and the wait bound
`timescale 1ns/1ps

module islip_tb;
  localparam int LANES = 6;
  localparam int BANKS = 8;
  localparam int PAIRS = LANES * BANKS;
  localparam int WORDS = 16384;
  localparam logic [3:0] KIND_CYCLE = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PAIRS-1:0] request = '0;
  logic [BANKS-1:0] hold = '0;
  logic [PAIRS-1:0] accept;

  islip #(
    .LANES (LANES)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .hold    (hold),
    .accept  (accept)
  );

  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run state
  string test_name = "vectors";
  int bound = LANES * BANKS + (LANES - 1) * (BANKS - 2);
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int longest_wait = 0;
  int wait_cycles [PAIRS];
  logic [PAIRS-1:0] last_request = '0;
  logic [PAIRS-1:0] last_accept = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    end
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic string pairs_text(logic [PAIRS-1:0] pairs);
    string text = "";
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pairs[pair]) text = {text, $sformatf(" (%0d,%0d)", pair / BANKS, pair % BANKS)};
    end
    return (text == "") ? " none" : text;
  endfunction

  // reset between scenarios
  task automatic pulse_reset();
    @(negedge clk);
    request = '0;
    hold = '0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    last_request = '0;
    last_accept = '0;
    for (int pair = 0; pair < PAIRS; pair++) wait_cycles[pair] = 0;
  endtask

  // One cycle: inputs change after the falling edge and the accept is read before the rising edge.
  task automatic apply(input logic [PAIRS-1:0] request_now, input logic [BANKS-1:0] hold_now,
                       output logic [PAIRS-1:0] accept_now);
    @(negedge clk);
    request = request_now;
    hold = hold_now;
    #(period_ns / 4.0);
    accept_now = accept;
    check_rules(request_now, hold_now, accept_now);
  endtask

  // Rules that hold for every input: the queue rule of the stimulus, a match within the unheld requests,
  // and the wait of each request in cycles in a row with its bank not held.
  function automatic void check_rules(logic [PAIRS-1:0] request_now, logic [BANKS-1:0] hold_now,
                                      logic [PAIRS-1:0] accept_now);
    logic [PAIRS-1:0] dropped;
    logic [PAIRS-1:0] unheld;
    int lane_accepts;
    int bank_accepts;

    dropped = last_request & ~request_now & ~last_accept;
    if (dropped != '0) fail($sformatf("%s: stimulus dropped unaccepted requests%s", test_name, pairs_text(dropped)));

    for (int pair = 0; pair < PAIRS; pair++) unheld[pair] = request_now[pair] & ~hold_now[pair % BANKS];
    if ((accept_now & ~unheld) != '0) begin
      fail($sformatf("%s: accepted pairs that are not unheld requests%s", test_name, pairs_text(accept_now & ~unheld)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_accepts = 0;
      for (int bank = 0; bank < BANKS; bank++) lane_accepts += int'(accept_now[lane * BANKS + bank]);
      if (lane_accepts > 1) fail($sformatf("%s: lane %0d accepted %0d banks", test_name, lane, lane_accepts));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_accepts = 0;
      for (int lane = 0; lane < LANES; lane++) bank_accepts += int'(accept_now[lane * BANKS + bank]);
      if (bank_accepts > 1) fail($sformatf("%s: bank %0d accepted by %0d lanes", test_name, bank, bank_accepts));
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!unheld[pair]) begin
        wait_cycles[pair] = 0;
        continue;
      end
      wait_cycles[pair]++;
      if (wait_cycles[pair] > bound) begin
        fail($sformatf("%s: lane %0d has requested bank %0d for %0d unheld cycles in a row, bound %0d",
                       test_name, pair / BANKS, pair % BANKS, wait_cycles[pair], bound));
      end
      if (accept_now[pair]) begin
        if (wait_cycles[pair] > longest_wait) longest_wait = wait_cycles[pair];
        wait_cycles[pair] = 0;
      end
    end
    last_request = request_now;
    last_accept = accept_now;
  endfunction

  // model vectors, one word a cycle: kind, request, hold, accept
  logic [107:0] words [WORDS];

  task automatic run_vectors();
    string path = "tests/cases/islip_vectors.txt";
    logic [3:0] kind;
    logic [PAIRS-1:0] word_request;
    logic [BANKS-1:0] word_hold;
    logic [PAIRS-1:0] word_accept;
    logic [PAIRS-1:0] seen;
    int cycles = 0;
    int scenarios = 0;

    void'($value$plusargs("vectors=%s", path));
    for (int index = 0; index < WORDS; index++) words[index] = '1;
    $readmemh(path, words);
    if (words[0][107:104] != KIND_RESET) fail($sformatf("%s does not start with a reset word (missing or empty?)", path));

    for (int index = 0; index < WORDS; index++) begin
      {kind, word_request, word_hold, word_accept} = words[index];
      case (kind)
        KIND_RESET: begin
          pulse_reset();
          scenarios++;
        end
        KIND_CYCLE: begin
          apply(word_request, word_hold, seen);
          if (seen !== word_accept) begin
            fail($sformatf("vector word %0d: accept%s, model%s (request %h, hold %h)", index, pairs_text(seen),
                           pairs_text(word_accept), word_request, word_hold));
          end
          cycles++;
        end
        KIND_END: begin
          if (int'(word_request) != cycles) begin
            fail($sformatf("%s: %0d cycle words read, the end word says %0d", path, cycles, int'(word_request)));
          end
          if (int'(word_accept) != longest_wait) begin
            fail($sformatf("longest wait %0d, the model's %0d", longest_wait, int'(word_accept)));
          end
          $display("SUMMARY vectors: %0d cycles in %0d scenarios matched the model, longest wait %0d of bound %0d",
                   cycles, scenarios, longest_wait, bound);
          return;
        end
        default: fail($sformatf("%s: word %0d has kind %0d, or the file has no end word", path, index, kind));
      endcase
    end
    fail($sformatf("%s: no end word in %0d words", path, WORDS));
  endtask

  // reference scheduler for the random run, with the pointers as indices
  int reference_grant_pointer [BANKS];
  int reference_accept_pointer [LANES];

  function automatic logic [PAIRS-1:0] reference_step(logic [PAIRS-1:0] request_now, logic [BANKS-1:0] hold_now);
    int granted [BANKS];
    int lane;
    int bank;
    logic [PAIRS-1:0] result = '0;

    for (int b = 0; b < BANKS; b++) begin
      granted[b] = -1;
      for (int step = 0; step < LANES && !hold_now[b]; step++) begin
        lane = (reference_grant_pointer[b] + step) % LANES;
        if (request_now[lane * BANKS + b]) begin
          granted[b] = lane;
          break;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int step = 0; step < BANKS; step++) begin
        bank = (reference_accept_pointer[l] + step) % BANKS;
        if (granted[bank] == l) begin
          result[l * BANKS + bank] = 1'b1;
          reference_accept_pointer[l] = (bank + 1) % BANKS;
          reference_grant_pointer[bank] = (l + 1) % LANES;
          break;
        end
      end
    end
    return result;
  endfunction

  // Random traffic under the queue rule, in phases of different load, with runs of held banks.
  task automatic run_random(int cycles);
    int seed = 1;
    int join_percent;
    int stay_percent;
    int hold_percent;
    int held_left [BANKS];
    logic [PAIRS-1:0] next_request;
    logic [BANKS-1:0] next_hold;
    logic [PAIRS-1:0] expected;
    logic [PAIRS-1:0] seen = '0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pulse_reset();
    for (int b = 0; b < BANKS; b++) begin
      reference_grant_pointer[b] = 0;
      held_left[b] = 0;
    end
    for (int l = 0; l < LANES; l++) reference_accept_pointer[l] = 0;

    for (int count = 0; count < cycles; count++) begin
      if (count % 500 == 0) begin
        join_percent = $urandom_range(60, 1);
        stay_percent = $urandom_range(100, 0);
        hold_percent = ($urandom_range(3, 0) == 0) ? $urandom_range(5, 1) : 0;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (request[pair] && !(seen[pair] && $urandom_range(99, 0) >= stay_percent)) next_request[pair] = 1'b1;
        else next_request[pair] = ($urandom_range(99, 0) < join_percent);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (held_left[b] == 0 && $urandom_range(99, 0) < hold_percent) held_left[b] = $urandom_range(20, 1);
        next_hold[b] = held_left[b] != 0;
        if (held_left[b] != 0) held_left[b]--;
      end
      expected = reference_step(next_request, next_hold);
      apply(next_request, next_hold, seen);
      if (seen !== expected) begin
        fail($sformatf("random cycle %0d: accept%s, reference%s (request %h, hold %h)", count, pairs_text(seen),
                       pairs_text(expected), next_request, next_hold));
      end
    end
    $display("SUMMARY random seed %0d: %0d cycles matched the reference, longest wait %0d of bound %0d",
             seed, cycles, longest_wait, bound);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("bound=%d", bound));
    for (int pair = 0; pair < PAIRS; pair++) wait_cycles[pair] = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "vectors": run_vectors();
      "random": run_random(20000);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE islip_longest_wait %0d", longest_wait);
    $display("BENCH PASS");
    $finish;
  end

endmodule
