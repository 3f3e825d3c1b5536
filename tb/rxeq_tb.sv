`timescale 1ns/1ps

module rxeq_tb;

  // REGISTER MAP
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h008;
  localparam logic [11:0] IDLE_TIMEOUT = 12'h00C;
  localparam logic [11:0] STATUS       = 12'h010;
  localparam logic [11:0] SMP_DROPS    = 12'h014;
  localparam logic [11:0] DEC_DROPS    = 12'h018;
  localparam logic [11:0] PASS_MAX     = 12'h01C;
  localparam logic [11:0] LIVE_PASSES  = 12'h020;
  localparam logic [11:0] RERUN_PASSES = 12'h024;
  localparam logic [11:0] MEM_ADDR     = 12'h030;
  localparam logic [11:0] MEM_WDATA    = 12'h034;
  localparam logic [11:0] MEM_CMD      = 12'h038;
  localparam logic [11:0] MEM_RDATA    = 12'h03C;
  localparam logic [11:0] CH_BASE      = 12'h100;
  localparam logic [11:0] CH_STATUS    = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h5258_4551;

  localparam int RESET_CYCLES = 20;
  localparam int IDLE_WINDOW  = 256;        // clk cycles with no pass counted before F ends
  localparam int IDLE_LIMIT   = 2_000_000;  // clk cycles for one F
  localparam int WINDOW_POLLS = 200;

  // CLOCKS
  real period_ns = 12.5;
  real sclk_period_ns = 40.690;

  logic clk = 0;
  logic aclk = 0;
  logic sclk = 0;
  bit   clk_held = 0;      // clk stays low from the next low phase on, for X clk_stop

  // aclk toggles on every clk rising edge in the same time step, so that its rising edges fall exactly
  // on clk's. Verilator runs a process woken by a clock edge before the design's flip-flops of that edge,
  // so the bench drives and samples only on falling edges.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2);
    forever begin
      if (clk_held) wait (!clk_held);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2) clk = 0;
      #(period_ns / 2);
    end
  end

  initial begin
    #3.217;
    forever begin
      sclk = 1;
      #(sclk_period_ns / 2) sclk = 0;
      #(sclk_period_ns / 2);
    end
  end

  // DESIGN
  logic        rst_n = 1;
  logic        aresetn = 1;
  logic        srst_n = 1;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [2:0]  smp_tag = '0;
  logic        smp_valid = 0;
  logic [7:0]  tx_sym = '0;
  logic [2:0]  tx_tag = '0;
  logic        tx_valid = 0;
  logic [7:0]  dec_sym;
  logic [7:0]  dec_quality;
  logic [2:0]  dec_tag;
  logic        dec_valid;
  logic        dec_ready;

  rxeq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sclk          (sclk),
    .srst_n        (srst_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_tag       (smp_tag),
    .smp_valid     (smp_valid),
    .tx_sym        (tx_sym),
    .tx_tag        (tx_tag),
    .tx_valid      (tx_valid),
    .dec_sym       (dec_sym),
    .dec_quality   (dec_quality),
    .dec_tag       (dec_tag),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready)
  );

  // PORT AGENTS
  logic checks_on = 0;
  logic axi_checks_on = 0;
  logic decision_hold = 0;
  logic decision_block = 0;

  rxeq_axi_master axi (
    .clk       (clk),
    .aclk      (aclk),
    .aresetn   (aresetn),
    .checks_on (axi_checks_on),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  rxeq_decision_monitor decisions (
    .clk         (clk),
    .rst_n       (rst_n),
    .checks_on   (checks_on),
    .hold        (decision_hold),
    .block       (decision_block),
    .dec_sym     (dec_sym),
    .dec_quality (dec_quality),
    .dec_tag     (dec_tag),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready)
  );

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1);
  endfunction

  // CASE FILES
  typedef enum logic [3:0] {
    WRITE, READ, TRANSMIT, SAMPLE, IDLE, FLUSH, STEP
  } action_kind_t;

  typedef enum logic [31:0] {
    CORE_RESET = 1, AXI_RESET, SMP_RESET, SCAN_SHIFT, TEST_RESET, CLK_STOP, CLK_START, DEC_HOLD, DEC_RELEASE,
    AXI_OVERLAP, AXI_PULSE, AXI_RESET_WRITE
  } step_t;

  typedef struct packed {
    action_kind_t kind;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    int           line;
  } action_t;

  typedef struct packed {
    logic [2:0]  memory;
    logic [8:0]  address;
    logic [31:0] data;
    int          line;
  } word_t;

  action_t actions [$];
  word_t   words [$];
  string   test = "";
  string   cases = "tests/cases";
  longint  cycle_budget = 0;

  function automatic string file_of(input string name);
    return {cases, "/", test, "/", name};
  endfunction

  function automatic bit blank(input string text);
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] != " " && text[k] != "\t" && text[k] != "\n" && text[k] != "\r") return 0;
    end
    return 1;
  endfunction

  function automatic int tokens(input string text);
    int  count = 0;
    bit  in_word = 0;
    byte character;

    for (int k = 0; k < text.len(); k++) begin
      character = text[k];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") in_word = 0;
      else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string trimmed(input string text);
    int last = text.len() - 1;

    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return text.substr(0, last);
  endfunction

  function automatic void bad_line(input string name, input int line, input string text);
    fail($sformatf("%s line %0d cannot be read: %s", name, line, trimmed(text)));
  endfunction

  function automatic void read_stimulus();
    string       name = file_of("stim.txt");
    string       text;
    string       op;
    string       step;
    int          file;
    int          line = 0;
    int          found;
    logic [31:0] a, b, c, d;
    int          i, q;
    action_t     action;

    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("cannot open %s", name));
    while ($fgets(text, file) != 0) begin
      line++;
      if (blank(text)) continue;
      void'($sscanf(text, "%s", op));
      action = '0;
      action.line = line;
      {a, b, c, d} = '0;
      case (op)
        "W": begin
          found = $sscanf(text, "%s %h %h", op, a, b);
          if (found != 3 || tokens(text) != 3 || a > 'hFFF) bad_line(name, line, text);
          action.kind = WRITE;
          action.a = a;
          action.b = b;
          cycle_budget += 16;
        end
        "R": begin
          found = $sscanf(text, "%s %h %h %h", op, a, b, c);
          if (found != 4 || tokens(text) != 4 || a > 'hFFF) bad_line(name, line, text);
          action.kind = READ;
          action.a = a;
          action.b = b;
          action.c = c;
          cycle_budget += 16;
        end
        "T": begin
          found = $sscanf(text, "%s %h %h", op, a, b);
          if (found != 3 || tokens(text) != 3 || a > 'h7 || b > 'hFF) bad_line(name, line, text);
          action.kind = TRANSMIT;
          action.a = a;
          action.b = b;
          cycle_budget += 2;
        end
        "S": begin
          found = $sscanf(text, "%s %h %d %d %h", op, a, i, q, d);
          if (found != 5 || tokens(text) != 5 || a > 'h7 || i < -2048 || i > 2047 || q < -2048 || q > 2047 || d == 0 || d > 'hFFFFF)
            bad_line(name, line, text);
          action.kind = SAMPLE;
          action.a = a;
          action.b = i;
          action.c = q;
          action.d = d;
          cycle_budget += longint'((d + 1) * sclk_period_ns / period_ns) + 2;
        end
        "I": begin
          found = $sscanf(text, "%s %d", op, i);
          if (found != 2 || tokens(text) != 2 || i < 0) bad_line(name, line, text);
          action.kind = IDLE;
          action.a = i;
          cycle_budget += i + 1;
        end
        "F": begin
          found = $sscanf(text, "%s", op);
          if (found != 1 || tokens(text) != 1) bad_line(name, line, text);
          action.kind = FLUSH;
          cycle_budget += 100;
        end
        "X": begin
          found = $sscanf(text, "%s %s", op, step);
          if (found != 2 || tokens(text) != 2) bad_line(name, line, text);
          action.kind = STEP;
          case (step)
            "core_reset": action.a = CORE_RESET;
            "axi_reset":  action.a = AXI_RESET;
            "smp_reset":  action.a = SMP_RESET;
            "scan_shift": action.a = SCAN_SHIFT;
            "test_reset": action.a = TEST_RESET;
            "clk_stop": action.a = CLK_STOP;
            "clk_start": action.a = CLK_START;
            "dec_hold": action.a = DEC_HOLD;
            "dec_release": action.a = DEC_RELEASE;
            "axi_overlap": action.a = AXI_OVERLAP;
            "axi_pulse": action.a = AXI_PULSE;
            "axi_reset_write": action.a = AXI_RESET_WRITE;
            default: bad_line(name, line, text);
          endcase
          cycle_budget += 1000;
        end
        default: bad_line(name, line, text);
      endcase
      if ($isunknown({a, b, c, d})) bad_line(name, line, text);
      actions.push_back(action);
    end
    $fclose(file);
    if (actions.size() == 0) fail($sformatf("%s holds no action", name));
    foreach (actions[k])
      if (actions[k].kind == STEP && actions[k].a == AXI_RESET_WRITE && (k + 1 == actions.size() || actions[k + 1].kind != WRITE))
        fail($sformatf("%s line %0d: axi_reset_write is not followed by a W line", name, actions[k].line));
  endfunction

  function automatic void read_expectation();
    string       name = file_of("expect.txt");
    string       text;
    string       op;
    int          file;
    int          line = 0;
    int          found;
    logic [31:0] a, b, c;
    int          quality;
    word_t       word;

    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("cannot open %s", name));
    while ($fgets(text, file) != 0) begin
      line++;
      if (blank(text)) continue;
      void'($sscanf(text, "%s", op));
      {a, b, c} = '0;
      case (op)
        "D": begin
          found = $sscanf(text, "%s %h %h %d", op, a, b, quality);
          if (found != 4 || tokens(text) != 4 || a > 'h7 || b > 'hFF || quality < 0 || quality > 255) bad_line(name, line, text);
          decisions.expect_decision(a, b[7:0], quality[7:0]);
        end
        "P": begin
          found = $sscanf(text, "%s %h %h", op, a, b);
          if (found != 3 || tokens(text) != 3 || a > 'h7 || b == 0 || b > 'hFFFF || decisions.prefix[a] != 0) bad_line(name, line, text);
          decisions.expect_prefix(a, b);
        end
        "M": begin
          found = $sscanf(text, "%s %h %h %h", op, a, b, c);
          if (found != 4 || tokens(text) != 4 || a > 'h7 || b > 'h1FF) bad_line(name, line, text);
          word.memory = a[2:0];
          word.address = b[8:0];
          word.data = c;
          word.line = line;
          words.push_back(word);
          cycle_budget += 200;
        end
        default: bad_line(name, line, text);
      endcase
      if ($isunknown({a, b, c})) bad_line(name, line, text);
    end
    $fclose(file);
    if (decisions.prefix_problem() != "") fail($sformatf("%s gives %s", name, decisions.prefix_problem()));
    cycle_budget += 20 * decisions.expected_total();
  endfunction

  // WATCHDOG
  // F has its own limit, so the watchdog counts only the cycles spent outside it.
  longint cycles = 0;
  longint busy_cycles = 0;
  longint cycle_limit = 0;
  bit     waiting_idle = 0;

  always @(posedge clk) begin
    cycles++;
    if (!waiting_idle) busy_cycles++;
    if (cycle_limit != 0 && busy_cycles > cycle_limit)
      fail($sformatf("watchdog: %0d cycles outside F, limit %0d", busy_cycles, cycle_limit));
  end

  // SAMPLE AND TRANSMIT PORTS
  bit smp_aligned = 0;    // at an sclk falling edge, so the next sample needs no wait
  bit tx_aligned = 0;     // at a clk falling edge right after a symbol
  int smp_channel = 0;
  int tx_channel = 0;
  int samples = 0;
  int symbols = 0;

  task automatic send_sample(input int channel, input int i, input int q, input int gap);
    if (!smp_aligned) @(negedge sclk);
    smp_tag = channel[2:0];
    smp_i = i[11:0];
    smp_q = q[11:0];
    smp_valid = 1;
    @(negedge sclk);
    smp_valid = 0;
    repeat (gap - 1) @(negedge sclk);
    smp_aligned = 1;
    smp_channel = channel;
    samples++;
  endtask

  task automatic send_symbol(input int channel, input logic [7:0] sym);
    if (!tx_aligned) @(negedge clk);
    tx_tag = channel[2:0];
    tx_sym = sym;
    tx_valid = 1;
    @(negedge clk);
    tx_valid = 0;
    tx_aligned = 1;
    tx_channel = channel;
    symbols++;
  endtask

  // MISMATCHES
  // With +keep_going a run goes on past wrong reads and words, and fails at its end.
  bit    keep_going = 0;
  int    mismatches = 0;
  string first_mismatch = "";

  function automatic void mismatch(input string message);
    if (!keep_going) fail(message);
    $display("mismatch: %s", message);
    if (mismatches == 0) first_mismatch = message;
    mismatches++;
  endfunction

  // REGISTER ACCESS
  int compared_reads = 0;

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string where);
    logic [31:0] value;

    axi.read(address, value);
    if ((value & mask) !== (expected & mask))
      mismatch($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", where, address, value, expected, mask));
    compared_reads++;
  endtask

  task automatic window_read(input logic [2:0] memory, input logic [8:0] address, output logic [31:0] data);
    logic [31:0] command;
    int polls = 0;

    axi.write(MEM_ADDR, {17'b0, memory, 3'b0, address});
    axi.write(MEM_CMD, 32'h1);
    do begin
      axi.read(MEM_CMD, command);
      polls++;
      if (polls > WINDOW_POLLS) fail($sformatf("memory window read of memory %0d word 0x%03h still busy after %0d polls", memory, address, polls));
    end while (command[0]);
    if (command[1]) fail($sformatf("memory window read of memory %0d word 0x%03h was dropped", memory, address));
    axi.read(MEM_RDATA, data);
  endtask

  // F: the FIFO is empty and no pass or retraining is in flight once the pass counters stand still
  // for a whole window and no channel is queued or retraining.
  task automatic wait_idle(input int line);
    logic [31:0] live;
    logic [31:0] rerun;
    logic [31:0] status;
    logic [31:0] channel_status;
    logic [31:0] last_live = 0;
    logic [31:0] last_rerun = 0;
    bit          settled;
    bit          first = 1;
    longint      start = cycles;

    waiting_idle = 1;
    forever begin
      axi.read(LIVE_PASSES, live);
      axi.read(RERUN_PASSES, rerun);
      axi.read(STATUS, status);
      settled = !first && live == last_live && rerun == last_rerun && !status[2];
      for (int c = 0; settled && c < 8; c++) begin
        axi.read(CH_BASE + 12'h20 * c + CH_STATUS, channel_status);
        if (channel_status[2:1] != 0) settled = 0;
      end
      if (settled) break;
      first = 0;
      last_live = live;
      last_rerun = rerun;
      repeat (IDLE_WINDOW) @(posedge clk);
      if (cycles - start > IDLE_LIMIT)
        fail($sformatf("stim.txt line %0d: F still busy after %0d cycles (live passes %0d, reruns %0d, status 0x%08h)",
                       line, IDLE_LIMIT, live, rerun, status));
    end
    waiting_idle = 0;
  endtask

  // RESET STEPS
  event core_released;

  // Runs beside the next actions, so that a sample can still reach the port on the third sclk edge.
  always @(core_released) begin
    check_read(STATUS, 32'h0, 32'hFFFF_FFFF, "first read after rst_n");
    check_read(MEM_CMD, 32'h2, 32'hFFFF_FFFF, "window request made during rst_n");
    check_read(SMP_DROPS, 32'h0, 32'hFFFF_FFFF, "SMP_DROPS after rst_n");
    check_read(DEC_DROPS, 32'h0, 32'hFFFF_FFFF, "DEC_DROPS after rst_n");
  end

  // A sample or symbol offered while its side is in reset must be ignored. It goes to the channel used
  // next, so one that is taken shifts that channel's later decisions.
  task automatic offer_ignored_sample();
    @(negedge sclk);
    smp_tag = smp_channel[2:0];
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1;
    @(negedge sclk);
    smp_valid = 0;
  endtask

  // The sample side leaves reset on the second sclk edge after release, so a sample held on the first
  // two edges must be ignored as well. The case's next sample then goes on the third edge.
  task automatic offer_early_sample();
    smp_tag = smp_channel[2:0];
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1;
    repeat (2) @(posedge sclk);
    @(negedge sclk);
    smp_valid = 0;
  endtask

  task automatic offer_ignored_symbol();
    @(negedge clk);
    tx_tag = tx_channel[2:0];
    tx_sym = 8'h11;
    tx_valid = 1;
    @(negedge clk);
    tx_valid = 0;
  endtask

  // A window read is still open when rst_n falls, and a second request is made while rst_n is low. Both
  // must be dropped. rst_n is released after an aclk rising edge, so the core side leaves reset on an
  // aclk rising edge and the STATUS read that follows is offered on the very next one.
  task automatic core_reset();
    axi.write(MEM_CMD, 32'h1);
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 0;
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      offer_ignored_symbol();
      offer_ignored_sample();
      begin
        repeat (2) @(posedge aclk);
        check_read(MEM_CMD, 32'h2, 32'hFFFF_FFFF, "window read open when rst_n fell");
        axi.write(MEM_CMD, 32'h1);
        check_read(STATUS, 32'h80, 32'hFFFF_FFFF, "read during rst_n");
      end
    join
    @(posedge aclk);
    #(period_ns * 0.3) rst_n = 1;
    fork
      begin
        repeat (2) @(posedge clk);
        -> core_released;
      end
      offer_early_sample();
    join
    smp_aligned = 1;
  endtask

  task automatic axi_reset();
    @(posedge aclk);
    #(period_ns * 0.3) aresetn = 0;
    axi_checks_on = 1;
    repeat (RESET_CYCLES) @(posedge aclk);
    #(period_ns * 0.3) aresetn = 1;
    repeat (2) @(posedge aclk);
    check_read(ID, ID_VALUE, 32'hFFFF_FFFF, "first read after aresetn");
    check_read(CTRL, 32'h100, 32'hFFFF_FFFF, "CTRL after aresetn");
    check_read(IDLE_TIMEOUT, 32'h40, 32'hFFFF_FFFF, "IDLE_TIMEOUT after aresetn");
  endtask

  // The AXI side leaves reset on the second aclk edge after release, so the next line is offered on the
  // third.
  task automatic axi_pulse();
    @(posedge aclk);
    #(period_ns * 0.3) aresetn = 0;
    repeat (3) @(posedge aclk);
    #(period_ns * 0.3) aresetn = 1;
    repeat (2) @(posedge aclk);
  endtask

  // The held write is offered while aresetn is low and stays offered across the release. Each sample
  // point before an aclk rising edge counts one edge after the release.
  action_t held_write;

  task automatic axi_reset_write();
    int edges = 0;
    bit address_taken = 0;
    bit data_taken = 0;

    @(posedge aclk);
    #(period_ns * 0.3) aresetn = 0;
    fork
      axi.write(held_write.a[11:0], held_write.b);
      begin
        repeat (4) @(posedge aclk);
        #(period_ns * 0.3) aresetn = 1;
        while (!(address_taken && data_taken)) begin
          do @(negedge clk); while (aclk !== 1'b0);
          edges++;
          if (s_axi_awvalid && s_axi_awready) address_taken = 1;
          if (s_axi_wvalid && s_axi_wready) data_taken = 1;
        end
      end
    join
    if (edges < 3)
      mismatch($sformatf("stim.txt line %0d: write to 0x%03h taken on aclk edge %0d after the release of aresetn",
                         held_write.line, held_write.a[11:0], edges));
    $display("write to 0x%03h offered across the release of aresetn, taken on aclk edge %0d", held_write.a[11:0], edges);
  endtask

  task automatic smp_reset();
    logic [31:0] drops;

    axi.read(SMP_DROPS, drops);
    @(posedge sclk);
    #(sclk_period_ns * 0.3) srst_n = 0;
    fork
      repeat (RESET_CYCLES) @(posedge sclk);
      begin
        offer_ignored_sample();
        repeat (2) @(posedge sclk);
        check_read(SMP_DROPS, drops, 32'hFFFF, "SMP_DROPS after a sample during srst_n");
      end
    join
    @(posedge sclk);
    #(sclk_period_ns * 0.3) srst_n = 1;
    offer_early_sample();
    smp_aligned = 1;
  endtask

  // With test_mode high the reset pins act directly, so a pulse on srst_n between two clk edges clears
  // both sides of the sample FIFO without a clk edge in reset. test_mode falls only after every
  // synchronizer has let go again.
  task automatic test_reset();
    @(negedge clk);
    test_mode = 1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.2) srst_n = 0;
    #(period_ns * 0.2) srst_n = 1;
    repeat (4) @(posedge sclk);
    @(negedge clk);
    test_mode = 0;
  endtask

  // CLOCK STOP
  // clk (and with it aclk) stops low while the sample port goes on, so nothing leaves the sample FIFO.
  task automatic clk_stop();
    @(negedge clk);
    clk_held = 1;
  endtask

  task automatic clk_start();
    clk_held = 0;
    @(negedge clk);
  endtask

  // DECISION PORT HOLD
  // dec_ready is held low from an empty decision FIFO on, with the port checks still on.
  task automatic dec_hold();
    int quiet = 0;

    while (quiet < 64) begin
      @(negedge clk);
      quiet = dec_valid ? 0 : quiet + 1;
    end
    decision_block = 1;
  endtask

  // AXI CORNERS
  // MEM_WDATA is restored at the end, and both drop counters are left cleared.
  task automatic axi_overlap();
    logic [31:0] saved;
    logic [31:0] status;
    logic [31:0] value;

    axi.read(MEM_WDATA, saved);
    axi.write(MEM_WDATA, 32'h1122_3344);
    axi.write_read(MEM_WDATA, 32'hAABB_CCDD, 4'b0101, MEM_WDATA, value);
    if (value !== 32'h11BB_33DD)
      mismatch($sformatf("read of MEM_WDATA with a write in the same cycle gave 0x%08h, expected 0x11bb33dd", value));
    axi.write_read(MEM_WDATA, 32'h5566_7788, 4'b1010, MEM_WDATA, value);
    if (value !== 32'h55BB_77DD)
      mismatch($sformatf("read of MEM_WDATA with a write in the same cycle gave 0x%08h, expected 0x55bb77dd", value));
    axi.write(MEM_WDATA, 32'hFFFF_FFFF, 4'b0000);
    check_read(MEM_WDATA, 32'h55BB_77DD, 32'hFFFF_FFFF, "MEM_WDATA after a write with no strobe");

    axi.read(STATUS, status);
    axi.write(STATUS, 32'h3, 4'b1110);
    check_read(STATUS, status, 32'h3, "STATUS after a W1C write with byte 0 disabled");
    axi.write(SMP_DROPS, 32'hFFFF_FFFF, 4'b0010);
    axi.write(DEC_DROPS, 32'hFFFF_FFFF, 4'b1000);
    check_read(SMP_DROPS, 32'h0, 32'hFFFF_FFFF, "SMP_DROPS after a write with one strobe");
    check_read(DEC_DROPS, 32'h0, 32'hFFFF_FFFF, "DEC_DROPS after a write with one strobe");
    axi.write(MEM_WDATA, saved);
  endtask

  // Shifting fills every flip-flop with scan data. The rst_n pulse that follows clears the core side
  // only, so the AXI checks stay off until aresetn or the next register access.
  task automatic scan_shift();
    checks_on = 0;
    axi_checks_on = 0;
    decision_hold = 1;
    @(negedge clk);
    scan_en = 1;
    test_mode = 1;
    repeat (300) begin
      scan_in = $urandom;
      @(negedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 0;
    checks_on = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1;
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge sclk);
    join
    decision_hold = 0;
  endtask

  // STEP RUNNERS
  // The steps run in two processes of their own. The compiled code of one process that held every step
  // grew past what the sign-off build compiles in one piece.
  event  step_request;
  step_t step;
  bit    step_busy = 0;

  always @(step_request) begin
    if (step inside {CORE_RESET, AXI_RESET, SMP_RESET, SCAN_SHIFT, TEST_RESET, AXI_PULSE, AXI_RESET_WRITE}) begin
      case (step)
        CORE_RESET: core_reset();
        AXI_RESET: axi_reset();
        SMP_RESET: smp_reset();
        SCAN_SHIFT: scan_shift();
        AXI_PULSE: axi_pulse();
        AXI_RESET_WRITE: axi_reset_write();
        default: test_reset();
      endcase
      step_busy = 0;
    end
  end

  always @(step_request) begin
    if (!(step inside {CORE_RESET, AXI_RESET, SMP_RESET, SCAN_SHIFT, TEST_RESET, AXI_PULSE, AXI_RESET_WRITE})) begin
      case (step)
        CLK_STOP: clk_stop();
        CLK_START: clk_start();
        DEC_HOLD: dec_hold();
        DEC_RELEASE: decision_block = 0;
        AXI_OVERLAP: axi_overlap();
        default: fail("unknown step");
      endcase
      step_busy = 0;
    end
  end

  // MAIN
  initial begin
    action_t     action;
    string       message;
    logic [31:0] value;
    int          compared_words;
    int          quiet;
    int          waited;
    bit          skip = 0;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", cases));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("period_ns=%f", period_ns));
    read_stimulus();
    read_expectation();
    cycle_limit = 2 * cycle_budget + 50_000;
    void'($value$plusargs("watchdog=%d", cycle_limit));

    // Resets are asserted off any edge, so that they act asynchronously.
    #1;
    rst_n = 0;
    aresetn = 0;
    srst_n = 0;
    checks_on = 1;
    axi_checks_on = 1;
    repeat (RESET_CYCLES) @(posedge aclk);
    #(period_ns * 0.3);
    rst_n = 1;
    aresetn = 1;
    srst_n = 1;
    repeat (4) @(posedge aclk);
    repeat (3) @(posedge sclk);

    foreach (actions[k]) begin
      action = actions[k];
      if (skip) begin
        skip = 0;
        continue;
      end
      if (action.kind == STEP) begin
        for (int later = k + 1; later < actions.size(); later++)
          if (actions[later].kind == SAMPLE) begin
            smp_channel = actions[later].a;
            break;
          end
        for (int later = k + 1; later < actions.size(); later++)
          if (actions[later].kind == TRANSMIT) begin
            tx_channel = actions[later].a;
            break;
          end
      end
      if (!(action.kind == STEP && action.a inside {AXI_RESET, SCAN_SHIFT})) axi_checks_on = 1;
      if (action.kind != SAMPLE) smp_aligned = 0;
      if (action.kind != TRANSMIT) tx_aligned = 0;
      case (action.kind)
        WRITE: axi.write(action.a[11:0], action.b);
        READ: check_read(action.a[11:0], action.b, action.c, $sformatf("stim.txt line %0d", action.line));
        TRANSMIT: send_symbol(action.a, action.b[7:0]);
        SAMPLE: send_sample(action.a, action.b, action.c, action.d);
        IDLE: repeat (action.a) @(negedge clk);
        FLUSH: wait_idle(action.line);
        STEP: begin
          step = step_t'(action.a);
          if (step == AXI_RESET_WRITE) begin
            held_write = actions[k + 1];
            skip = 1;
          end
          step_busy = 1;
          -> step_request;
          wait (!step_busy);
        end
        default: fail("unknown action");
      endcase
    end

    // END OF CASE
    axi_checks_on = 1;
    wait_idle(actions[$].line);
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = dec_valid ? 0 : quiet + 1;
      waited++;
      if (waited > 10_000) fail("decision port still busy 10000 cycles after the case ended");
    end
    message = decisions.final_check();
    if (message != "") mismatch(message);

    compared_words = 0;
    foreach (words[k]) begin
      window_read(words[k].memory, words[k].address, value);
      if (value !== words[k].data)
        mismatch($sformatf("expect.txt line %0d: memory %0d word 0x%03h is 0x%08h, expected 0x%08h",
                           words[k].line, words[k].memory, words[k].address, value, words[k].data));
      compared_words++;
    end

    if (test == "workload") begin
      axi.read(PASS_MAX, value);
      $display("FIGURE sample_cycles %0d", value[7:0]);
      axi.read(SMP_DROPS, value);
      if (value[15:0] != 0) mismatch($sformatf("SMP_DROPS is %0d at the rated load", value[15:0]));
    end
    if (mismatches != 0) fail($sformatf("%0d mismatches, the first: %s", mismatches, first_mismatch));

    $display("rxeq_tb %s: %0d actions, %0d samples, %0d symbols, %0d decisions (%0d stalled cycles), %0d AXI transfers, %0d reads and %0d words compared, %0d cycles",
             test, actions.size(), samples, symbols, decisions.transfers, decisions.stalled_cycles, axi.writes + axi.reads,
             compared_reads, compared_words, cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
