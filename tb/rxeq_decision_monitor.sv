`timescale 1ns/1ps

module rxeq_decision_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       checks_on,
  input  logic       hold,            // dec_ready low and no checks, for scan shift
  input  logic       block,           // dec_ready low with the checks on, to fill the decision FIFO
  input  logic [7:0] dec_sym,
  input  logic [7:0] dec_quality,
  input  logic [2:0] dec_tag,
  input  logic       dec_valid,
  output logic       dec_ready
);

  typedef struct packed {
    logic [7:0] sym;
    logic [7:0] quality;
  } decision_t;

  decision_t expected [8][$];
  decision_t observed [8][$];
  int        prefix [8] = '{default: 0};
  int        stall_percent = 0;
  bit        keep_going = 0;
  int        transfers = 0;
  int        stalled_cycles = 0;
  string     first_mismatch [8];

  logic [15:0] stall_lfsr = 16'hACE1;
  logic       last_stalled = 0;
  decision_t  last_word;
  logic [2:0] last_tag;

  initial begin
    dec_ready = 1'b0;
    void'($value$plusargs("stall=%d", stall_percent));
    keep_going = $test$plusargs("keep_going");
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1);
  endfunction

  function automatic string show(input decision_t d);
    return $sformatf("sym 0x%02h quality %0d", d.sym, d.quality);
  endfunction

  // EXPECTED DECISIONS
  function automatic void expect_decision(input int channel, input logic [7:0] sym, input logic [7:0] quality);
    decision_t d;
    d.sym = sym;
    d.quality = quality;
    expected[channel].push_back(d);
  endfunction

  function automatic void expect_prefix(input int channel, input int count);
    prefix[channel] = count;
  endfunction

  function automatic string prefix_problem();
    for (int c = 0; c < 8; c++)
      if (prefix[c] != 0 && prefix[c] != expected[c].size())
        return $sformatf("a prefix of %0d on channel %0d, which lists %0d decisions", prefix[c], c, expected[c].size());
    return "";
  endfunction

  function automatic int expected_total();
    int total = 0;
    for (int c = 0; c < 8; c++) total += expected[c].size();
    return total;
  endfunction

  function automatic void mismatch(input int channel, input string message);
    if (first_mismatch[channel] == "") first_mismatch[channel] = message;
    if (!keep_going) fail(message);
  endfunction

  // Every decision is compared as it arrives, so a run stops at its first wrong one. A channel with a
  // prefix may stop early or go on past its listed decisions, and only those listed are compared.
  function automatic void record(input logic [2:0] channel, input decision_t d);
    int    index = observed[channel].size();
    string note = "";

    if (prefix[channel] != 0) note = " (prefix)";
    observed[channel].push_back(d);
    transfers++;
    if (index >= expected[channel].size()) begin
      if (prefix[channel] == 0)
        mismatch(channel, $sformatf("extra decision on channel %0d at %0t: index %0d, got %s, %0d expected",
                                    channel, $realtime, index, show(d), expected[channel].size()));
    end
    else if (d != expected[channel][index])
      mismatch(channel, $sformatf("decision mismatch on channel %0d at %0t: index %0d, expected %s, got %s%s",
                                  channel, $realtime, index, show(expected[channel][index]), show(d), note));
  endfunction

  function automatic string final_check();
    string message = "";

    for (int c = 0; c < 8; c++)
      if (prefix[c] == 0 && observed[c].size() < expected[c].size() && first_mismatch[c] == "")
        first_mismatch[c] = $sformatf("missing decision on channel %0d: index %0d, expected %s, %0d of %0d arrived",
                                      c, observed[c].size(), show(expected[c][observed[c].size()]),
                                      observed[c].size(), expected[c].size());
    for (int c = 0; c < 8; c++)
      if (first_mismatch[c] != "") begin
        $display("channel %0d: %s", c, first_mismatch[c]);
        if (message == "") message = first_mismatch[c];
      end
    return message;
  endfunction

  // SAMPLING AND PORT CHECKS
  // The port is sampled on the clk falling edge, where dec_ready is also set for the next rising edge,
  // so a transfer is decided there. dec_valid and the data must not depend on dec_ready in the same cycle.
  always @(negedge clk) begin
    decision_t word;

    stall_lfsr = {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    dec_ready = !hold && !block && stall_lfsr[6:0] >= (stall_percent * 128) / 100;
    word.sym = dec_sym;
    word.quality = dec_quality;
    if (checks_on) begin
      if (!rst_n && dec_valid) fail("dec_valid high while rst_n is low");
      if ($isunknown(dec_valid)) fail("dec_valid unknown after reset");
    end
    if (checks_on && !hold) begin
      if (dec_valid && $isunknown({dec_sym, dec_quality, dec_tag})) fail("decision port data unknown while dec_valid is high");
      if (last_stalled && rst_n && (!dec_valid || word != last_word || dec_tag != last_tag))
        fail($sformatf("decision port changed while stalled at %0t: was tag %0d %s, now valid %b tag %0d %s",
                       $realtime, last_tag, show(last_word), dec_valid, dec_tag, show(word)));
      if (rst_n && dec_valid && dec_ready) record(dec_tag, word);
      if (dec_valid && !dec_ready) stalled_cycles++;
    end
    last_stalled = checks_on && !hold && rst_n && dec_valid && !dec_ready;
    last_word = word;
    last_tag = dec_tag;
  end

endmodule
