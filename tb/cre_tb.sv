// Self-checking testbench of the correlation engine, driven by the model's test cases

module cre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h008;
  localparam logic [11:0] ADDRESS_DROPS = 12'h00C;
  localparam logic [11:0] ADDRESS_SETTINGS = 12'h010;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h014;
  localparam logic [11:0] ADDRESS_BANK = 12'h018;
  localparam logic [11:0] ADDRESS_DELAY = 12'h020;
  localparam logic [11:0] ADDRESS_DOPPLER = 12'h024;
  localparam logic [11:0] ADDRESS_CHANNELS = 12'h028;
  localparam logic [11:0] ADDRESS_DUMP_LENGTH = 12'h02C;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h040;
  localparam logic [11:0] ADDRESS_COEFFICIENT = 12'h050;
  localparam logic [11:0] ADDRESS_GAIN_DIRECT = 12'h070;
  localparam logic [11:0] ADDRESS_GAIN_LHCP = 12'h074;
  localparam logic [11:0] ADDRESS_GAIN_RHCP = 12'h078;
  localparam logic [11:0] ADDRESS_AGC = 12'h07C;
  localparam logic [11:0] ADDRESS_DUMP_WINDOW = 12'h800;
  localparam logic [23:0] ID_CODE = 24'h435245;

  // Host operations and reset kinds
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;
  localparam int OPERATION_RESET = 2;
  localparam int OPERATION_WAIT_DUMPS = 3;
  localparam int OPERATION_HOLD = 4;
  localparam int OPERATION_SERVE = 5;
  localparam int OPERATION_PAUSE = 6;
  localparam int OPERATION_RESUME = 7;
  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;

  // Reset and access timing of the specification
  localparam real RESET_MINIMUM_NS = 160.0;
  localparam int NORMAL_ACCESS_CYCLE = 5;
  localparam int IRQ_QUIET_EDGES = 2;
  localparam int IRQ_FOLLOW_EDGES = 4;
  localparam int CORE_FLAG_EDGES = 4;
  localparam int FIRST_ACCEPT_EDGE = 6;

  // Bench timing
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real APB_DRIVE_NS = 4.0;
  localparam int TRANSFER_TIMEOUT_CYCLES = 200;

  // Reset sweep across a transfer
  localparam int SWEEP_STEPS = 80;
  localparam real SWEEP_STEP_NS = 3.3;

  // Ports
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [71:0] smp_data;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  cre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_folder;
  real clk_period_ns;
  real sample_drive_ns;
  int unsigned seed;
  int unsigned random_state;
  bit workload;
  longint cycles_limit;

  // Case contents
  int sample_gap[$];
  logic [71:0] sample_value[$];
  int operation_kind[$];
  int operation_trigger[$];
  logic [11:0] operation_address[$];
  logic [31:0] operation_data[$];
  logic [31:0] operation_mask[$];
  int operation_value[$];
  int operation_length[$];
  int operation_line[$];
  int pause_line[$];
  int pause_resume[$];
  logic [47:0] expected_main[$];
  logic [47:0] expected_alternative[$];
  int main_dump_count;
  int alternative_dump_count;
  int meta_lags;
  int meta_dumps;
  int meta_drops;
  string tokens[0:79];
  int token_count;

  // Design size, from the ID register
  int lags;
  int words_per_dump;
  int bank_capacity;

  // Clock bookkeeping
  longint clk_rises;
  longint pclk_rises;
  realtime pclk_rise_time;
  realtime presetn_fall_time;
  longint core_fall_pclk_rises;
  longint core_release_pclk_rises;
  longint apb_release_pclk_rises;
  bit core_release_unchecked;
  bit monitors_on;
  bit checks_armed;
  bit irq_forbidden;

  // Stream state
  int lines_offered;
  int operations_done;
  bit stream_done;
  bit random_stream_enabled;
  bit random_stream_idle;
  event offered;
  event transfer_started;

  // Longest transfer seen, in pclk cycles from setup to pready
  int longest_transfer;

  // Dump service state
  bit serving;
  bit service_busy;
  int bank_dumps;
  int bank_word;
  int bank_half;
  int last_handover;
  bit handover_known;
  logic [47:0] dump_words[$];
  logic [31:0] low_half;
  int dumps_checked;
  bit main_matches;
  bit alternative_matches;

  // Throughput figure
  longint accepted_offer_cycle[$];
  longint last_accepted_cycle;
  longint core_release_clk_rises;
  int dumps_since_reset;
  int first_dump_number;
  int last_dump_number;
  longint dumped_samples;

  // Failure and randomness
  bit failed;

  function automatic void fail(input string reason);
    failed = 1;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [71:0] random_sample();
    return {random_word(), random_word(), random_word()};
  endfunction

  // Line parsing
  function automatic bit is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  task automatic split_line(input string line);
    string first;
    int start;
    token_count = 0;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line[i])) begin
        if (start >= 0 && token_count < 80)
          tokens[token_count] = line.substr(start, i - 1);
        if (start >= 0)
          token_count++;
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    if (token_count > 0) begin
      first = tokens[0];
      if (first[0] == "#")
        token_count = 0;
    end
  endtask

  function automatic bit is_hex_token(input string token);
    byte character;
    if (token.len() == 0)
      return 0;
    for (int i = 0; i < token.len(); i++) begin
      character = token[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F")))
        return 0;
    end
    return 1;
  endfunction

  task automatic parse_hex(input string token, input string where, output logic [71:0] value);
    string digits;
    int count;
    digits = token;
    if (digits.len() > 2 && digits[0] == "0" && (digits[1] == "x" || digits[1] == "X"))
      digits = digits.substr(2, digits.len() - 1);
    if (!is_hex_token(digits) || digits.len() > 18)
      fail($sformatf("%s: '%s' is not a hex number", where, token));
    value = '0;
    count = $sscanf(digits, "%h", value);
    if (count != 1)
      fail($sformatf("%s: '%s' is not a hex number", where, token));
  endtask

  task automatic parse_decimal(input string token, input string where, output int value);
    int count;
    count = $sscanf(token, "%d", value);
    if (count != 1 || value < 0)
      fail($sformatf("%s: '%s' is not a decimal number", where, token));
  endtask

  // Case files
  task automatic read_meta(input string path);
    int file;
    int value;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      split_line(line);
      if (token_count == 0)
        continue;
      if (token_count != 2)
        fail($sformatf("%s: bad line '%s'", path, line));
      parse_decimal(tokens[1], path, value);
      word = tokens[0];
      if (word == "lags")
        meta_lags = value;
      else if (word == "dumps")
        meta_dumps = value;
      else if (word == "drops")
        meta_drops = value;
      else if (word == "cycles_limit")
        cycles_limit = value;
      else if (word == "workload")
        workload = value != 0;
      else
        fail($sformatf("%s: unknown key '%s'", path, word));
    end
    $fclose(file);
    if (meta_lags < 16 || meta_lags > 32)
      fail($sformatf("%s: lags missing or outside 16 to 32", path));
    if (cycles_limit <= 0)
      fail($sformatf("%s: cycles_limit missing", path));
  endtask

  task automatic read_samples(input string path);
    int file;
    int gap;
    logic [71:0] value;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      split_line(line);
      if (token_count == 0)
        continue;
      if (token_count != 2)
        fail($sformatf("%s: bad line '%s'", path, line));
      parse_decimal(tokens[0], path, gap);
      parse_hex(tokens[1], path, value);
      sample_gap.push_back(gap);
      sample_value.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_host(input string path);
    int file;
    int number;
    int trigger;
    int kind;
    int value;
    int fields;
    int length_ns;
    logic [71:0] address;
    logic [71:0] data;
    logic [71:0] mask;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      split_line(line);
      if (token_count == 0)
        continue;
      if (token_count < 2)
        fail($sformatf("%s line %0d: bad operation", path, number));
      parse_decimal(tokens[0], path, trigger);
      address = '0;
      data = '0;
      mask = 72'hFFFFFFFF;
      value = 0;
      length_ns = 0;
      word = tokens[1];
      fields = 2;
      if (word == "W") begin
        kind = OPERATION_WRITE;
        fields = 5;
      end else if (word == "R") begin
        kind = OPERATION_READ;
        fields = 6;
      end else if (word == "RESET") begin
        kind = OPERATION_RESET;
        fields = 4;
      end else if (word == "WAITDUMPS") begin
        kind = OPERATION_WAIT_DUMPS;
        fields = 3;
      end else if (word == "HOLD") begin
        kind = OPERATION_HOLD;
      end else if (word == "SERVE") begin
        kind = OPERATION_SERVE;
      end else if (word == "PAUSE") begin
        kind = OPERATION_PAUSE;
      end else if (word == "RESUME") begin
        kind = OPERATION_RESUME;
      end else begin
        fail($sformatf("%s line %0d: unknown operation '%s'", path, number, word));
        return;
      end
      if (token_count != fields)
        fail($sformatf("%s line %0d: %s takes %0d fields", path, number, word, fields));
      if (kind == OPERATION_WRITE || kind == OPERATION_READ) begin
        parse_hex(tokens[2], path, address);
        parse_hex(tokens[3], path, data);
        if (kind == OPERATION_READ)
          parse_hex(tokens[4], path, mask);
        parse_decimal(tokens[fields - 1], path, value);
        if (address > 72'hFFF || data > 72'hFFFFFFFF || mask > 72'hFFFFFFFF || value > 1)
          fail($sformatf("%s line %0d: field out of range", path, number));
      end
      if (kind == OPERATION_RESET) begin
        word = tokens[2];
        if (word == "core")
          value = RESET_CORE;
        else if (word == "apb")
          value = RESET_APB;
        else if (word == "both")
          value = RESET_BOTH;
        else
          fail($sformatf("%s line %0d: unknown reset '%s'", path, number, word));
        parse_decimal(tokens[3], path, length_ns);
        if (length_ns < RESET_MINIMUM_NS)
          fail($sformatf("%s line %0d: reset shorter than the specification's minimum", path, number));
      end
      if (kind == OPERATION_WAIT_DUMPS)
        parse_decimal(tokens[2], path, value);
      if (kind == OPERATION_PAUSE) begin
        pause_line.push_back(trigger);
        pause_resume.push_back(-1);
      end
      if (kind == OPERATION_RESUME) begin
        for (int i = 0; i < pause_resume.size(); i++)
          if (pause_resume[i] < 0)
            pause_resume[i] = operation_kind.size();
      end
      operation_kind.push_back(kind);
      operation_trigger.push_back(trigger);
      operation_address.push_back(address[11:0]);
      operation_data.push_back(data[31:0]);
      operation_mask.push_back(mask[31:0]);
      operation_value.push_back(value);
      operation_length.push_back(length_ns);
      operation_line.push_back(number);
    end
    $fclose(file);
    for (int i = 0; i < pause_resume.size(); i++)
      if (pause_resume[i] < 0)
        fail($sformatf("%s: PAUSE without a later RESUME", path));
  endtask

  task automatic read_dumps(input string path, input bit alternative, output int dump_count);
    int file;
    logic [71:0] value;
    string line;
    string word;
    dump_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      if (!alternative)
        fail($sformatf("cannot open %s", path));
      dump_count = -1;
      return;
    end
    while ($fgets(line, file) > 0) begin
      split_line(line);
      if (token_count == 0)
        continue;
      if (token_count != 2 * meta_lags + 1)
        fail($sformatf("%s: dump %0d has %0d words, not %0d", path, dump_count, token_count,
                       2 * meta_lags + 1));
      for (int i = 0; i < token_count; i++) begin
        word = tokens[i];
        if (word.len() != 12)
          fail($sformatf("%s: dump %0d word %0d is not 12 hex digits", path, dump_count, i));
        parse_hex(word, path, value);
        if (alternative)
          expected_alternative.push_back(value[47:0]);
        else
          expected_main.push_back(value[47:0]);
      end
      dump_count++;
    end
    $fclose(file);
  endtask

  task automatic read_case();
    read_meta({case_folder, "meta.txt"});
    read_samples({case_folder, "samples.txt"});
    read_host({case_folder, "host.txt"});
    read_dumps({case_folder, "dumps.txt"}, 0, main_dump_count);
    read_dumps({case_folder, "dumps_alt.txt"}, 1, alternative_dump_count);
    if (meta_dumps >= 0 && meta_dumps != main_dump_count)
      fail($sformatf("meta gives %0d dumps, dumps.txt holds %0d", meta_dumps, main_dump_count));
    main_matches = 1;
    alternative_matches = alternative_dump_count >= 0;
  endtask

  // Clocks
  task automatic run_clk(input real phase_ns);
    real high_ns;
    high_ns = $rtoi(clk_period_ns * 500.0) / 1000.0;
    #(phase_ns);
    forever begin
      clk_rises++;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(clk_period_ns - high_ns);
    end
  endtask

  task automatic run_pclk(input real phase_ns);
    #(phase_ns);
    forever begin
      pclk_rises++;
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic wait_pclk_rises(input longint since, input int count);
    while (pclk_rises - since < count)
      @(posedge pclk);
  endtask

  // Watchdog
  always @(posedge clk)
    if (clk_rises > cycles_limit)
      fail($sformatf("watchdog: %0d clk cycles, %0d of %0d samples offered, %0d of %0d operations, %0d dumps checked",
                     clk_rises, lines_offered, sample_gap.size(), operations_done, operation_kind.size(),
                     dumps_checked));

  // Resets
  task automatic assert_resets(input int kind);
    if (kind & RESET_CORE) begin
      rst_n = 1'b0;
      core_fall_pclk_rises = pclk_rises;
      service_busy = 0;
      dump_words.delete();
      last_handover = 0;
      handover_known = 1;
      accepted_offer_cycle.delete();
      dumps_since_reset = 0;
      dumped_samples = 0;
    end
    if (kind & RESET_APB) begin
      presetn = 1'b0;
      presetn_fall_time = $realtime;
      bus_idle();
    end
  endtask

  task automatic release_resets(input int kind);
    if (kind & RESET_CORE) begin
      rst_n = 1'b1;
      core_release_pclk_rises = pclk_rises;
      core_release_clk_rises = clk_rises;
      core_release_unchecked = kind == RESET_CORE;
    end
    if (kind & RESET_APB) begin
      presetn = 1'b1;
      apb_release_pclk_rises = pclk_rises;
    end
  endtask

  // APB master
  task automatic bus_idle();
    psel = 1'b0;
    penable = 1'b0;
    if (!workload) begin
      paddr = random_word();
      pwrite = random_word();
      pwdata = random_word();
    end
  endtask

  always @(negedge presetn)
    bus_idle();

  // One transfer; an APB reset abandons it, and completed is then 0
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output bit completed);
    int waits;
    bit first_after_core_reset;
    completed = 0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (!presetn)
      return;
    first_after_core_reset = core_release_unchecked && rst_n && pclk_rises - core_release_pclk_rises <= 1;
    core_release_unchecked = 0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : (workload ? pwdata : random_word());
    ->transfer_started;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (!presetn)
      return;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn)
        return;
      if (pready)
        break;
      waits++;
      if (waits > TRANSFER_TIMEOUT_CYCLES)
        fail($sformatf("APB %s of 0x%03h not answered in %0d cycles", write ? "write" : "read", address,
                       TRANSFER_TIMEOUT_CYCLES));
    end
    if (waits == 0)
      fail($sformatf("APB %s of 0x%03h ended without a wait state", write ? "write" : "read", address));
    if (waits + 2 > longest_transfer)
      longest_transfer = waits + 2;
    read_data = prdata;
    error = pslverr;
    if (first_after_core_reset && !error)
      fail($sformatf("APB %s of 0x%03h in the first pclk cycle after rst_n rises ended without pslverr",
                     write ? "write" : "read", address));
    @(posedge pclk);
    completed = presetn;
    #(APB_DRIVE_NS);
    if (presetn)
      bus_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error,
                           input string what);
    logic [31:0] read_data;
    logic error;
    bit completed;
    apb_access(1'b1, address, data, read_data, error, completed);
    if (!completed)
      fail($sformatf("%s: write of 0x%03h abandoned", what, address));
    if (error !== expected_error)
      fail($sformatf("%s: write 0x%08h to 0x%03h gave pslverr %b, expected %b", what, data, address, error,
                     expected_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expected_error,
                          input string what);
    logic error;
    bit completed;
    apb_access(1'b0, address, 32'h0, data, error, completed);
    if (!completed)
      fail($sformatf("%s: read of 0x%03h abandoned", what, address));
    if (error !== expected_error)
      fail($sformatf("%s: read of 0x%03h gave pslverr %b, expected %b", what, address, error, expected_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
  endtask

  // APB and reset rules, sampled mid-cycle where every pclk output has settled
  always @(negedge pclk) begin
    if (monitors_on) begin
      if (checks_armed && (^{pready, pslverr, irq}) === 1'bx)
        fail($sformatf("control output unknown: pready %b pslverr %b irq %b", pready, pslverr, irq));
      if (checks_armed && pready && (^prdata) === 1'bx)
        fail("prdata unknown with pready");
      if (!presetn && pready)
        fail("pready during the APB reset");
      if (presetn && pready && !(psel && penable))
        fail("pready outside the access phase");
      if (pready && (pwrite || pslverr) && prdata !== 32'h0)
        fail($sformatf("prdata 0x%08h on a %s", prdata, pslverr ? "failed transfer" : "write"));
      if (irq && (!presetn || pclk_rises - apb_release_pclk_rises < IRQ_QUIET_EDGES))
        fail("irq high during or right after the APB reset");
      if (irq && !rst_n && pclk_rises - core_fall_pclk_rises >= CORE_FLAG_EDGES)
        fail("irq high during the core reset");
      if (irq && irq_forbidden)
        fail("irq high with both channels off");
    end
  end

  // Outputs come from pclk flops, so they move only at a pclk edge or the APB reset
  always @(pready or pslverr or prdata or irq)
    if (checks_armed && $realtime != pclk_rise_time && $realtime != presetn_fall_time)
      fail("APB output changed away from a pclk edge");

  // Sample stream
  task automatic note_offer();
    lines_offered++;

    // The port accepts an offer unless it accepted one in the cycle before. The offer is sampled
    // at the next clk edge, which must be at least the sixth at which rst_n is high.
    if (rst_n && clk_rises + 1 - core_release_clk_rises >= FIRST_ACCEPT_EDGE
        && clk_rises - last_accepted_cycle > 1) begin
      accepted_offer_cycle.push_back(clk_rises);
      last_accepted_cycle = clk_rises;
    end
    ->offered;
  endtask

  task automatic idle_cycle();
    @(posedge clk);
    #(sample_drive_ns);
    smp_valid = 1'b0;
    if (!workload)
      smp_data = random_sample();
  endtask

  task automatic offer_cycle(input logic [71:0] value);
    @(posedge clk);
    #(sample_drive_ns);
    smp_valid = 1'b1;
    smp_data = value;
    note_offer();
  endtask

  task automatic drive_case_stream();
    int pause;
    pause = 0;
    for (int line = 0; line < sample_gap.size(); line++) begin
      while (pause < pause_line.size() && pause_line[pause] <= line) begin
        while (operations_done <= pause_resume[pause])
          idle_cycle();
        pause++;
      end
      repeat (sample_gap[line])
        idle_cycle();
      offer_cycle(sample_value[line]);
    end
    idle_cycle();
    stream_done = 1;
  endtask

  // Random traffic with an occasional sample right after another
  task automatic drive_random_stream();
    int gap;
    while (random_stream_enabled) begin
      gap = random_word() % 16;
      gap = gap == 0 ? 0 : gap % 4 + 1;
      repeat (gap)
        idle_cycle();
      offer_cycle(random_sample());
    end
    idle_cycle();
    random_stream_idle = 1;
  endtask

  // Dump service: one transfer per call, so host operations can step in between
  task automatic service_step();
    logic [31:0] data;
    int handover;
    if (!service_busy) begin
      apb_read(ADDRESS_BANK, data, 1'b0, "bank service");
      if (!data[4] || data[3:0] == 0)
        return;
      handover = data[15:8];
      if (data[3:0] > bank_capacity)
        fail($sformatf("BANK gives %0d dumps, a bank holds %0d", data[3:0], bank_capacity));
      if (handover_known && handover != (last_handover + 1) % 256)
        fail($sformatf("BANK hand-over count %0d after %0d", handover, last_handover));
      last_handover = handover;
      handover_known = 1;
      bank_dumps = data[3:0];
      bank_word = 0;
      bank_half = 0;
      dump_words.delete();
      service_busy = 1;
    end else if (bank_word < bank_dumps * words_per_dump) begin
      apb_read(ADDRESS_DUMP_WINDOW + 12'(8 * bank_word + 4 * bank_half), data, 1'b0, "bank service");
      if (bank_half == 0) begin
        low_half = data;
        bank_half = 1;
      end else begin
        if (data[31:16] !== 16'h0)
          fail($sformatf("dump window word %0d half 1 reads 0x%08h, upper bits not zero", bank_word, data));
        dump_words.push_back({data[15:0], low_half});
        bank_half = 0;
        bank_word++;
        if (dump_words.size() == words_per_dump) begin
          check_dump();
          dump_words.delete();
        end
      end
    end else begin
      apb_write(ADDRESS_BANK, 32'h1, 1'b0, "bank release");
      service_busy = 0;
    end
  endtask

  function automatic logic [47:0] expected_word(input bit alternative, input int dump, input int word);
    return alternative ? expected_alternative[dump * words_per_dump + word]
                       : expected_main[dump * words_per_dump + word];
  endfunction

  function automatic int first_difference(input bit alternative, input int dump);
    for (int i = 0; i < words_per_dump; i++)
      if (dump_words[i] !== expected_word(alternative, dump, i))
        return i;
    return -1;
  endfunction

  task automatic check_dump();
    int main_difference;
    int alternative_difference;
    logic [47:0] header;
    bit main_ok;
    bit alternative_ok;
    main_ok = 0;
    alternative_ok = 0;
    main_difference = 0;
    alternative_difference = 0;
    if (main_matches && dumps_checked < main_dump_count) begin
      main_difference = first_difference(0, dumps_checked);
      main_ok = main_difference < 0;
    end
    if (alternative_matches && dumps_checked < alternative_dump_count) begin
      alternative_difference = first_difference(1, dumps_checked);
      alternative_ok = alternative_difference < 0;
    end
    if (!main_ok && !alternative_ok) begin
      if (main_matches && dumps_checked < main_dump_count)
        fail($sformatf("dump %0d word %0d is 0x%012h, dumps.txt expects 0x%012h", dumps_checked,
                       main_difference, dump_words[main_difference],
                       expected_word(0, dumps_checked, main_difference)));
      else if (alternative_matches && dumps_checked < alternative_dump_count)
        fail($sformatf("dump %0d word %0d is 0x%012h, dumps_alt.txt expects 0x%012h", dumps_checked,
                       alternative_difference, dump_words[alternative_difference],
                       expected_word(1, dumps_checked, alternative_difference)));
      else
        fail($sformatf("dump %0d received, more than expected (header 0x%012h)", dumps_checked, dump_words[0]));
      return;
    end
    main_matches = main_ok;
    alternative_matches = alternative_ok;
    header = dump_words[0];
    if (dumps_since_reset == 0)
      first_dump_number = header[15:0];
    last_dump_number = header[15:0];
    dumps_since_reset++;
    dumped_samples += header[40:24];
    dumps_checked++;
  endtask

  function automatic bit dumps_complete();
    return (main_matches && dumps_checked == main_dump_count)
           || (alternative_matches && dumps_checked == alternative_dump_count);
  endfunction

  // Access checks around a reset. When both resets end together the bridge is itself in reset
  // for the first cycles, so the access may be refused as after a core reset or held and then
  // completed as after an APB reset; either is accepted, with its own effect.
  task automatic check_after_reset(input int kind);
    logic [31:0] data;
    logic error;
    bit completed;
    if (kind == RESET_CORE) begin
      apb_write(ADDRESS_DELAY, 32'h100, 1'b1, "access in the first pclk cycle after rst_n rises");
      wait_pclk_rises(core_release_pclk_rises, NORMAL_ACCESS_CYCLE - 1);
      apb_check(ADDRESS_DELAY, 32'd32, 32'hFFFFFFFF, "DELAY after a refused write");
    end else if (kind == RESET_BOTH) begin
      apb_access(1'b1, ADDRESS_DELAY, 32'h100, data, error, completed);
      if (!completed)
        fail("access in the first pclk cycle after both resets abandoned");
      wait_pclk_rises(core_release_pclk_rises, NORMAL_ACCESS_CYCLE - 1);
      apb_check(ADDRESS_DELAY, error ? 32'd32 : 32'h100, 32'hFFFFFFFF,
                error ? "DELAY after a refused write" : "DELAY after a write right after both resets");
      if (!error)
        apb_write(ADDRESS_DELAY, 32'd32, 1'b0, "DELAY back to its reset value");
    end else begin
      apb_check(ADDRESS_ID, {ID_CODE, 8'(lags)}, 32'hFFFFFFFF, "access in the first pclk cycle after presetn rises");
    end
  endtask

  task automatic reset_operation(input int kind, input int length_ns);
    realtime release_time;
    @(posedge clk);
    #(sample_drive_ns);
    assert_resets(kind);
    release_time = $realtime + length_ns;
    if (kind == RESET_CORE) begin
      wait_pclk_rises(core_fall_pclk_rises, 1);
      apb_write(ADDRESS_DELAY, 32'h100, 1'b1, "access during the core reset");
      if ($realtime > release_time)
        fail("access during the core reset not answered before the reset ended");
    end
    #(release_time - $realtime);
    release_resets(kind);
  endtask

  // First access after a reset of a case, unless the case makes one itself
  task automatic access_after_reset(input int kind);
    logic [31:0] data;
    logic error;
    bit completed;
    apb_access(1'b0, ADDRESS_ID, 32'h0, data, error, completed);
    if (!completed)
      fail("access in the first pclk cycle after a reset abandoned");
    if (kind == RESET_APB && error)
      fail("access in the first pclk cycle after presetn rises ended with pslverr");
    if (!error && data !== {ID_CODE, 8'(lags)})
      fail($sformatf("ID reads 0x%08h right after a reset", data));
  endtask

  // Host operations
  function automatic bit operation_ready(input int index);
    if (lines_offered < operation_trigger[index])
      return 0;
    if (operation_kind[index] == OPERATION_WAIT_DUMPS && dumps_checked < operation_value[index])
      return 0;
    return 1;
  endfunction

  task automatic execute_operation(input int index);
    logic [31:0] data;
    logic expected_error;
    string where;
    where = $sformatf("host.txt line %0d", operation_line[index]);
    expected_error = operation_value[index] != 0;
    case (operation_kind[index])
      OPERATION_WRITE: begin
        data = operation_data[index];
        apb_write(operation_address[index], data, expected_error, where);
        if (operation_address[index] == ADDRESS_BANK && data[0])
          handover_known = 0;
      end
      OPERATION_READ: begin
        apb_read(operation_address[index], data, expected_error, where);
        if ((data & operation_mask[index]) !== (operation_data[index] & operation_mask[index]))
          fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", where,
                         operation_address[index], data, operation_data[index], operation_mask[index]));
      end
      OPERATION_RESET: begin
        reset_operation(operation_value[index], operation_length[index]);
        if (!(index + 1 < operation_kind.size() && operation_ready(index + 1)
              && (operation_kind[index + 1] == OPERATION_WRITE || operation_kind[index + 1] == OPERATION_READ)))
          access_after_reset(operation_value[index]);
      end
      OPERATION_HOLD:
        serving = 0;
      OPERATION_SERVE:
        serving = 1;
      default: ;
    endcase
  endtask

  task automatic run_case();
    int index;
    index = 0;
    forever begin
      if (index < operation_kind.size()) begin
        if (operation_ready(index)) begin
          execute_operation(index);
          index++;
          operations_done = index;
          continue;
        end
      end else if (stream_done && dumps_complete() && !service_busy) begin
        break;
      end
      if (serving && (service_busy || irq)) begin
        service_step();
        continue;
      end
      @(posedge pclk or offered);
    end
  endtask

  // Throughput over the span of the dumps read since the last core reset. The span runs from
  // the clk cycle in which the first sample of the first dump read was offered to the end of
  // the two-cycle slot of the last sample of the last dump read, and cycles_per_sample is that
  // span over the sum of the dumps' sample counts (header bits 40:24).
  //
  // Sample indices come from offers that the port accepts by the specification's rule. Dumps
  // ahead of the first dump read ran with both channels off and the reset settings, so each
  // holds 64 samples. A dump missing between the first and the last one read (a drop) is
  // counted with the mean length of those read. At one sample every two cycles with nothing
  // lost this gives exactly 2.0. Idle cycles inside the span, samples refused at the port and
  // dropped dumps all lengthen the span without adding to the sum, so they raise it.
  task automatic report_throughput();
    longint first_index;
    longint end_index;
    longint span;
    int missing;
    if (dumps_since_reset == 0 || dumped_samples == 0) begin
      fail("no dumps for cycles_per_sample");
      return;
    end
    missing = (last_dump_number - first_dump_number + 1 + 65536) % 65536 - dumps_since_reset;
    first_index = 64 * first_dump_number;
    end_index = first_index + dumped_samples + missing * (dumped_samples / dumps_since_reset);
    if (end_index > accepted_offer_cycle.size()) begin
      fail($sformatf("dumps reach sample %0d, the port accepted %0d", end_index, accepted_offer_cycle.size()));
      return;
    end
    span = accepted_offer_cycle[end_index - 1] + 2 - accepted_offer_cycle[first_index];
    $display("FIGURE cycles_per_sample %0.4f", real'(span) / real'(dumped_samples));
  endtask

  // Register file against the interface description
  task automatic check_reset_values(input string what);
    apb_check(ADDRESS_ID, {ID_CODE, 8'(lags)}, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_ERRORS, 32'h0, 32'hFFFFFFFE, what);
    apb_check(ADDRESS_DROPS, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_SETTINGS, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_COMMIT, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_BANK, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_DELAY, 32'd32, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_DOPPLER, 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_CHANNELS, (lags << 16) | (lags << 8), 32'hFFFFFFFF, what);
    apb_check(ADDRESS_DUMP_LENGTH, 32'd64, 32'hFFFFFFFF, what);
    for (int k = 0; k < 4; k++)
      apb_check(ADDRESS_WEIGHT + 12'(4 * k), k == 0 ? 32'h100 : 32'h0, 32'hFFFFFFFF, what);
    for (int i = 0; i < 8; i++)
      apb_check(ADDRESS_COEFFICIENT + 12'(4 * i), i == 7 ? 32'h100 : 32'h0, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_GAIN_DIRECT, 32'd1024, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_GAIN_LHCP, 32'd256, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_GAIN_RHCP, 32'd256, 32'hFFFFFFFF, what);
    apb_check(ADDRESS_AGC, 32'h7, 32'hFFFFFFFF, what);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] fields);
    apb_write(address, value, 1'b0, "register write");
    apb_check(address, value & fields, 32'hFFFFFFFF, "register read back");
  endtask

  task automatic check_register_map();
    logic [31:0] data;

    // Every writable field, with ignored bits set where no range applies
    write_register(ADDRESS_DELAY, 32'd8160, 32'h1FFF);
    write_register(ADDRESS_DELAY, 32'd32, 32'h1FFF);
    write_register(ADDRESS_DELAY, 32'd4660, 32'h1FFF);
    write_register(ADDRESS_DOPPLER, random_word(), 32'hFFFFFFFF);
    write_register(ADDRESS_CHANNELS, (lags << 16) | (1 << 8), 32'h003F3F03);
    write_register(ADDRESS_CHANNELS, (1 << 16) | (lags << 8), 32'h003F3F03);
    write_register(ADDRESS_DUMP_LENGTH, 32'd57500, 32'h1FFFF);
    write_register(ADDRESS_DUMP_LENGTH, lags + 1, 32'h1FFFF);
    for (int k = 0; k < 4; k++)
      write_register(ADDRESS_WEIGHT + 12'(4 * k), random_word(), 32'h03FF03FF);
    for (int i = 0; i < 8; i++)
      write_register(ADDRESS_COEFFICIENT + 12'(4 * i), random_word(), 32'h3FF);
    write_register(ADDRESS_GAIN_DIRECT, random_word(), 32'hFFF);
    write_register(ADDRESS_GAIN_LHCP, random_word(), 32'hFFF);
    write_register(ADDRESS_GAIN_RHCP, random_word(), 32'hFFF);
    write_register(ADDRESS_AGC, random_word(), 32'h7);

    // Values out of range leave the pending value
    apb_write(ADDRESS_DELAY, 32'd31, 1'b1, "DELAY below range");
    apb_write(ADDRESS_DELAY, 32'd8161, 1'b1, "DELAY above range");
    apb_write(ADDRESS_DUMP_LENGTH, lags, 1'b1, "DUMP_LEN below range");
    apb_write(ADDRESS_DUMP_LENGTH, 32'd57501, 1'b1, "DUMP_LEN above range");
    apb_write(ADDRESS_CHANNELS, (1 << 16), 1'b1, "LHCP lag count zero");
    apb_write(ADDRESS_CHANNELS, ((lags + 1) << 16) | (1 << 8), 1'b1, "RHCP lag count above LAGS");
    apb_check(ADDRESS_DELAY, 32'd4660, 32'hFFFFFFFF, "DELAY after refused writes");
    apb_check(ADDRESS_DUMP_LENGTH, lags + 1, 32'hFFFFFFFF, "DUMP_LEN after refused writes");
    apb_check(ADDRESS_CHANNELS, (1 << 16) | (lags << 8), 32'hFFFFFFFF, "CHANNELS after refused writes");

    // Read-only registers, unused addresses and the dump window without a host bank
    apb_write(ADDRESS_ID, 32'h0, 1'b1, "write to ID");
    apb_write(ADDRESS_STATUS, 32'hFFFFFFFF, 1'b1, "write to STATUS");
    apb_write(ADDRESS_DROPS, 32'hFFFFFFFF, 1'b1, "write to DROPS");
    apb_write(ADDRESS_SETTINGS, 32'hFFFFFFFF, 1'b1, "write to SETTINGS");
    apb_read(12'h01C, data, 1'b1, "read of an unused address");
    apb_read(12'h030, data, 1'b1, "read of an unused address");
    apb_read(12'h03C, data, 1'b1, "read of an unused address");
    apb_read(12'h080, data, 1'b1, "read of an unused address");
    apb_read(12'h7FC, data, 1'b1, "read of an unused address");
    apb_write(12'h034, 32'h1, 1'b1, "write to an unused address");
    apb_read(ADDRESS_DUMP_WINDOW, data, 1'b1, "dump window read without a host bank");
    apb_read(12'hFFC, data, 1'b1, "dump window read without a host bank");
    apb_write(ADDRESS_DUMP_WINDOW + 12'h8, 32'h0, 1'b1, "dump window write");
    apb_write(ADDRESS_BANK, 32'h1, 1'b1, "release without a host bank");
    apb_write(ADDRESS_BANK, 32'h0, 1'b0, "BANK write without the release bit");
    apb_write(ADDRESS_COMMIT, 32'h0, 1'b0, "COMMIT write without the commit bit");
    apb_check(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS with nothing committed");
    apb_check(ADDRESS_SETTINGS, 32'h0, 32'hFFFFFFFF, "SETTINGS with nothing committed");
  endtask

  // A reset of each kind at every point of one transfer
  task automatic reset_during_transfer(input int kind, input int step, inout logic [31:0] doppler);
    bit write;
    logic [31:0] write_value;
    logic [31:0] read_data;
    logic [31:0] data;
    logic error;
    bit completed;
    real offset_ns;
    realtime release_time;
    realtime end_time;
    string where;
    write = step % 2 == 0;
    write_value = ~doppler;
    offset_ns = step * SWEEP_STEP_NS + (random_word() % 3300) / 1000.0;
    where = $sformatf("%s reset %0.1f ns into a %s", kind == RESET_CORE ? "core" : kind == RESET_APB ? "APB" : "both",
                      offset_ns, write ? "DOPPLER write" : "ID read");
    fork
      begin
        if (write)
          apb_access(1'b1, ADDRESS_DOPPLER, write_value, read_data, error, completed);
        else
          apb_access(1'b0, ADDRESS_ID, 32'h0, read_data, error, completed);
        end_time = $realtime;
      end
      begin
        @(transfer_started);
        #(offset_ns);
        assert_resets(kind);
        #(RESET_MINIMUM_NS);
        release_resets(kind);
        release_time = $realtime;
      end
    join

    // Outcome of the interrupted transfer
    if (kind == RESET_CORE && !completed)
      fail({where, ": transfer abandoned"});
    if (kind == RESET_CORE && end_time > release_time + PCLK_PERIOD_NS)
      fail({where, ": transfer still open when the reset ended"});
    if (completed && !write && !error && read_data !== {ID_CODE, 8'(lags)})
      fail($sformatf("%s: completed with 0x%08h", where, read_data));
    if (kind == RESET_APB && completed && error)
      fail({where, ": pslverr without a core reset"});

    // State after the reset
    if (kind & RESET_CORE) begin
      check_after_reset(kind);
      apb_check(ADDRESS_DOPPLER, 32'h0, 32'hFFFFFFFF, {where, ": DOPPLER after the core reset"});
      doppler = 32'h0;
    end else begin
      apb_read(ADDRESS_DOPPLER, data, 1'b0, {where, ": access in the first pclk cycle after presetn rises"});
      if (write && completed && data !== write_value)
        fail($sformatf("%s: DOPPLER 0x%08h after a completed write of 0x%08h", where, data, write_value));
      if (write && data !== write_value && data !== doppler)
        fail($sformatf("%s: DOPPLER 0x%08h, neither the old 0x%08h nor the new 0x%08h", where, data, doppler,
                       write_value));
      if (!write && data !== doppler)
        fail($sformatf("%s: DOPPLER 0x%08h, expected 0x%08h", where, data, doppler));
      doppler = data;
    end
  endtask

  // irq across an APB reset while the host holds a bank
  task automatic check_irq_across_apb_reset();
    logic [31:0] data;
    int waits;
    irq_forbidden = 0;
    apb_write(ADDRESS_CHANNELS, (lags << 16) | (1 << 8) | 1, 1'b0, "LHCP on with one lag");
    apb_write(ADDRESS_DUMP_LENGTH, lags + 1, 1'b0, "shortest dump");
    apb_write(ADDRESS_COMMIT, 32'h1, 1'b0, "commit");
    waits = 0;
    while (!irq) begin
      @(posedge pclk);
      waits++;
      if (waits > 2000)
        fail("no irq with LHCP on");
    end
    repeat (4)
      @(posedge pclk);
    #((random_word() % 20000) / 1000.0);
    assert_resets(RESET_APB);
    #(RESET_MINIMUM_NS);
    release_resets(RESET_APB);
    wait_pclk_rises(apb_release_pclk_rises, IRQ_FOLLOW_EDGES);
    @(negedge pclk);
    if (!irq)
      fail($sformatf("irq low %0d pclk cycles after the APB reset while the host owns a bank", IRQ_FOLLOW_EDGES));
    apb_read(ADDRESS_BANK, data, 1'b0, "BANK after the APB reset");
    if (!data[4] || data[3:0] == 0)
      fail($sformatf("BANK reads 0x%08h with irq high", data));
    reset_operation(RESET_CORE, RESET_MINIMUM_NS);
    check_after_reset(RESET_CORE);
    irq_forbidden = 1;
  endtask

  task automatic check_rate_error();
    logic [31:0] data;
    random_stream_enabled = 0;
    wait (random_stream_idle);
    repeat (4)
      idle_cycle();

    // Two samples in consecutive cycles
    offer_cycle(random_sample());
    offer_cycle(random_sample());
    repeat (4)
      idle_cycle();
    apb_check(ADDRESS_ERRORS, 32'h1, 32'hFFFFFFFF, "ERRORS after a rate violation");
    apb_write(ADDRESS_ERRORS, 32'h0, 1'b0, "ERRORS write of zero");
    apb_check(ADDRESS_ERRORS, 32'h1, 32'hFFFFFFFF, "ERRORS after a write of zero");
    apb_write(ADDRESS_ERRORS, 32'h1, 1'b0, "ERRORS clear");
    apb_check(ADDRESS_ERRORS, 32'h0, 32'hFFFFFFFF, "ERRORS after the clear");

    // Full rate is no violation
    for (int i = 0; i < 8; i++) begin
      offer_cycle(random_sample());
      idle_cycle();
    end
    repeat (4)
      idle_cycle();
    apb_check(ADDRESS_ERRORS, 32'h0, 32'hFFFFFFFF, "ERRORS after a full-rate burst");
  endtask

  // First sample accepted after a core reset
  // smp_valid stays high from the reset until the sixth, then the seventh, clk edge at which rst_n
  // is high. Only the offer at the sixth edge is accepted, so the first run must leave ERRORS.rate
  // clear and the second must set it with the offer at the seventh edge.
  task automatic check_first_sample_after_reset();
    string what;
    for (int last_edge = FIRST_ACCEPT_EDGE; last_edge <= FIRST_ACCEPT_EDGE + 1; last_edge++) begin
      what = $sformatf("ERRORS after smp_valid high through the reset and clk edges 1 to %0d after it", last_edge);
      @(posedge clk);
      #(sample_drive_ns);
      assert_resets(RESET_CORE);
      smp_valid = 1'b1;
      #(RESET_MINIMUM_NS);

      // Release a quarter cycle after an edge, so the next edge is the first with rst_n high
      @(posedge clk);
      #(sample_drive_ns);
      release_resets(RESET_CORE);
      core_release_unchecked = 0;
      repeat (last_edge)
        @(posedge clk);
      #(sample_drive_ns);
      smp_valid = 1'b0;
      wait_pclk_rises(core_release_pclk_rises, NORMAL_ACCESS_CYCLE - 1);
      apb_check(ADDRESS_ERRORS, last_edge > FIRST_ACCEPT_EDGE ? 32'h1 : 32'h0, 32'hFFFFFFFF, what);
    end
  endtask

  task automatic run_reset_phases();
    logic [31:0] doppler;
    irq_forbidden = 1;
    random_stream_enabled = 1;
    fork
      drive_random_stream();
    join_none
    check_reset_values("reset value after power-on");
    check_register_map();
    reset_operation(RESET_CORE, RESET_MINIMUM_NS);
    check_after_reset(RESET_CORE);
    check_reset_values("reset value after a core reset");
    doppler = 32'h0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int step = 0; step < SWEEP_STEPS; step++)
        reset_during_transfer(kind, step, doppler);
    $display("%0d resets from 0 to %0.0f ns into a transfer, the longest transfer %0d pclk cycles", 3 * SWEEP_STEPS,
             SWEEP_STEPS * SWEEP_STEP_NS, longest_transfer);
    check_irq_across_apb_reset();
    check_reset_values("reset value after the sweep");
    check_rate_error();
    check_first_sample_after_reset();
  endtask

  // Write races
  localparam int RACE_RUN_IN = 24;
  localparam int RACE_PAUSE_CYCLES = 40;
  localparam int RACE_DUMP_LENGTH = 128;
  localparam int RACE_FIRST_DUMP = 64;
  localparam int RACE_WRITE_INDEX = 60;
  localparam int RACE_WINDOW_LEAD = 8;
  localparam int RACE_DELAY = 32;
  localparam int RACE_OFFSETS = 2;
  localparam int RACE_BLOCK = 1024;
  localparam int RACE_GAIN_LOW = 300;
  localparam int RACE_GAIN_HIGH = 600;
  localparam int RACE_MODE_REPLICA = 0;
  localparam int RACE_MODE_GAIN = 1;
  localparam int RACE_WEIGHTS = 0;
  localparam int RACE_COEFFICIENTS = 1;
  localparam real RACE_EDGE_MARGIN_NS = 1.0;

  // Sweeps of the gain write, as clk cycles from the request edge to the offer of a block's
  // first sample, one range for each normalizer (direct, LHCP, RHCP) and stream kind
  int race_gain_first [3][2] = '{'{-10, -10}, '{-1, -1}, '{-1, -1}};
  int race_gain_last [3][2] = '{'{-5, -5}, '{4, 4}, '{4, 4}};

  // Stream state
  int race_mode;
  int race_next;
  int race_stop;
  int race_plan_index;
  int race_plan_offset;
  int race_plan_run_in;
  int race_plan_pause;
  bit race_plan_ready;
  longint race_plan_edge;
  realtime race_write_time;
  longint race_last_edge;
  int race_element;
  int race_impulse;
  logic [71:0] race_samples[$];
  realtime clk_rise_time;
  int race_misses;
  int race_points;

  // Replica path settings on either side of a write
  int race_kind;
  int race_weight_i[2][4];
  int race_weight_q[2][4];
  int race_coefficient[2][8];

  always @(posedge clk)
    clk_rise_time = $realtime;

  function automatic void race_miss(input string reason);
    failed = 1;
    race_misses++;
    $display("BENCH FAIL write_race: %s", reason);
  endfunction

  function automatic int field(input logic [71:0] sample, input int low);
    logic signed [5:0] value;
    value = sample[low +: 6];
    return value;
  endfunction

  function automatic int saturate(input int low, input int high, input int value);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int raised_gain(input int gain);
    return gain + gain / 16 + 1 > 4095 ? 4095 : gain + gain / 16 + 1;
  endfunction

  // Stimulus
  function automatic int small_field();
    return (random_word() % 4) - 2;
  endfunction

  function automatic int strong_field();
    return random_word() % 5 + 2;
  endfunction

  function automatic logic [71:0] race_sample(input int index);
    logic [71:0] value;
    value = random_sample();
    if (race_mode == RACE_MODE_GAIN) begin
      for (int k = 0; k < 6; k++) begin
        value[12 * k +: 6] = 6'(small_field());
        value[12 * k + 6 +: 6] = 6'(small_field());
      end
    end else begin
      value[12 * race_element +: 6] = 6'(strong_field());
      value[12 * race_element + 6 +: 6] = 6'(strong_field());
      value[59:48] = index == race_impulse ? 12'd4 : 12'd0;
    end
    return value;
  endfunction

  // Offer edge of the placed sample. The write starts at pclk edge P and the bridge raises its
  // request at the next one, so counting from the first clk edge after that request edge puts
  // each offset exactly one cycle after the one before. Pclk edges within a margin of a clk
  // edge are skipped, because their order would then rest on the simulator.
  task automatic plan_race_write();
    realtime start;
    realtime request;
    real since;
    longint first_edge;
    longint earliest;
    start = pclk_rise_time;
    while (start < $realtime + 4.0 * PCLK_PERIOD_NS)
      start += PCLK_PERIOD_NS;
    earliest = race_last_edge + (race_plan_pause > 2 ? race_plan_pause : 2);
    if (earliest < clk_rises + 1)
      earliest = clk_rises + 1;
    forever begin
      request = start + PCLK_PERIOD_NS;
      since = request - clk_rise_time;
      first_edge = clk_rises + longint'($floor(since / clk_period_ns)) + 1;
      since = since - $floor(since / clk_period_ns) * clk_period_ns;
      race_plan_edge = first_edge + race_plan_offset;
      if (since > RACE_EDGE_MARGIN_NS && since < clk_period_ns - RACE_EDGE_MARGIN_NS
          && race_plan_edge - 2 * race_plan_run_in >= earliest)
        break;
      start += PCLK_PERIOD_NS;
    end
    race_write_time = start;
    race_plan_ready = 1;
  endtask

  task automatic drive_race_stream();
    longint offer_edge;
    forever begin
      if (race_next >= race_stop) begin
        idle_cycle();
        continue;
      end
      if (race_plan_index >= 0 && race_next == race_plan_index - race_plan_run_in)
        plan_race_write();
      if (race_plan_ready && race_next >= race_plan_index - race_plan_run_in && race_next <= race_plan_index)
        offer_edge = race_plan_edge - 2 * (race_plan_index - race_next);
      else
        offer_edge = race_last_edge + 2 > clk_rises + 1 ? race_last_edge + 2 : clk_rises + 1;
      if (offer_edge < race_last_edge + 2 || offer_edge < clk_rises + 1)
        fail($sformatf("write_race: sample %0d due at clk edge %0d, too early", race_next, offer_edge));
      while (clk_rises < offer_edge - 1)
        idle_cycle();
      race_samples.push_back(race_sample(race_next));
      offer_cycle(race_samples[race_next]);
      if (accepted_offer_cycle.size() != race_next + 1)
        fail($sformatf("write_race: sample %0d offered at clk edge %0d was not accepted", race_next, clk_rises));
      race_last_edge = clk_rises;
      if (race_next == race_plan_index)
        race_plan_index = -1;
      race_next++;
    end
  endtask

  task automatic wait_race_index(input int index);
    while (race_next < index)
      @(posedge clk);
  endtask

  // Write at the pclk edge that the stream plans
  task automatic race_write(input int index, input int offset, input int run_in, input int pause,
                            input logic [11:0] address, input logic [31:0] data, input string what);
    race_plan_offset = offset;
    race_plan_run_in = run_in;
    race_plan_pause = pause;
    race_plan_ready = 0;
    race_plan_index = index;
    wait (race_plan_ready);
    #(race_write_time - PCLK_PERIOD_NS / 2.0 - $realtime);
    apb_write(address, data, 1'b0, what);
  endtask

  // Replica model
  function automatic int beam(input int index, input int side, input bit q_part);
    int sum;
    int element_i;
    int element_q;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      element_i = field(race_samples[index], 12 * k);
      element_q = field(race_samples[index], 12 * k + 6);
      if (q_part)
        sum += element_i * race_weight_q[side][k] + element_q * race_weight_i[side][k];
      else
        sum += element_i * race_weight_i[side][k] - element_q * race_weight_q[side][k];
    end
    return saturate(-128, 127, (sum + 512) >>> 10);
  endfunction

  // Side of the settings for one part of one sample, with the switch at sample switch_index.
  // A split switch takes I from the old settings and Q from the new ones.
  function automatic int race_side(input int index, input int switch_index, input bit split, input bit q_part);
    if (index != switch_index)
      return index > switch_index;
    return split ? q_part : 1;
  endfunction

  function automatic int replica(input int index, input int switch_index, input bit split, input bit q_part);
    int sum;
    int beam_side;
    int coefficient_side;
    int tap;
    int filtered;
    int normalized;
    sum = 0;
    coefficient_side = race_kind == RACE_COEFFICIENTS ? race_side(index, switch_index, split, q_part) : 0;
    for (int i = 0; i < 16; i++) begin
      beam_side = race_kind == RACE_WEIGHTS ? race_side(index - i, switch_index, split, q_part) : 0;
      tap = i < 8 ? i : 15 - i;
      sum += race_coefficient[coefficient_side][tap] * beam(index - i, beam_side, q_part);
    end
    filtered = saturate(-128, 127, (sum + 256) >>> 9);
    normalized = saturate(-8, 7, (filtered * 1024 + 512) >>> 10);
    return saturate(-8, 7, (normalized * 127 + 64) >>> 7);
  endfunction

  function automatic bit window_matches(input int window_low, input int switch_index, input bit split,
                                        input int observed_i[], input int observed_q[]);
    for (int m = 0; m < observed_i.size(); m++)
      if (replica(window_low + m, switch_index, split, 1'b0) != observed_i[m]
          || replica(window_low + m, switch_index, split, 1'b1) != observed_q[m])
        return 0;
    return 1;
  endfunction

  // One write of a weight or coefficient against the stream, read back through a dump. The
  // LHCP channel carries one sample that normalizes to 1 near the end of the dump, so lag k of
  // the dump holds the replica sample k before it, and the dump shows lags consecutive replica
  // samples around the write. Every sample there must come wholly from the old settings or
  // wholly from the new ones, with one switch.
  task automatic race_replica_point(input int dump, input int offset, input logic [11:0] address,
                                    input logic [31:0] data, input string what);
    int dump_start;
    int write_index;
    int window_low;
    int observed_i[];
    int observed_q[];
    int switch_index;
    int fits;
    int waits;
    logic [31:0] word;
    logic signed [23:0] lag_i;
    logic signed [7:0] lag_q;
    string where;
    string settings;
    dump_start = RACE_FIRST_DUMP + (dump - 1) * RACE_DUMP_LENGTH;
    write_index = dump_start + RACE_WRITE_INDEX;
    window_low = write_index - RACE_WINDOW_LEAD;
    race_impulse = window_low + lags - 1 + RACE_DELAY;
    if (race_impulse >= dump_start + RACE_DUMP_LENGTH)
      fail("write_race: window does not fit the dump");
    where = $sformatf("%s at offset %0d (sample %0d)", what, offset, write_index);
    settings = "coefficients";
    if (race_kind == RACE_WEIGHTS)
      settings = "weights";
    race_points++;

    // Stream through the dump and the first samples of the next
    race_stop = dump_start + RACE_DUMP_LENGTH + 4;
    race_write(write_index, offset, RACE_RUN_IN, 0, address, data, where);
    wait_race_index(race_stop);
    waits = 0;
    while (!irq) begin
      @(posedge pclk);
      waits++;
      if (waits > 2000)
        fail($sformatf("write_race: no irq for dump %0d", dump));
    end

    // Header and LHCP lags
    apb_check(ADDRESS_BANK, 32'h11, 32'h1F, {where, ": BANK"});
    apb_check(ADDRESS_DUMP_WINDOW, {8'(RACE_DUMP_LENGTH), 8'h1, 16'(dump)}, 32'hFFFFFFFF, {where, ": header"});
    observed_i = new[lags];
    observed_q = new[lags];
    for (int k = 0; k < lags; k++) begin
      apb_read(ADDRESS_DUMP_WINDOW + 12'(8 * (k + 1)), word, 1'b0, {where, ": lag"});
      lag_i = word[23:0];
      lag_q = word[31:24];
      observed_i[lags - 1 - k] = lag_i;
      observed_q[lags - 1 - k] = -lag_q;
    end
    apb_write(ADDRESS_BANK, 32'h1, 1'b0, {where, ": release"});

    // One clean switch in the window
    fits = 0;
    switch_index = -1;
    for (int s = window_low + 1; s < window_low + lags; s++)
      if (window_matches(window_low, s, 1'b0, observed_i, observed_q)) begin
        fits++;
        switch_index = s;
      end
    if (fits > 0) begin
      $display("write_race: %s, switch at sample %0d", where, switch_index);
      return;
    end
    for (int s = window_low; s < window_low + lags; s++)
      if (window_matches(window_low, s, 1'b1, observed_i, observed_q)) begin
        race_miss($sformatf("%s: sample %0d has I from the old %s and Q from the new", where, s, settings));
        return;
      end
    for (int m = 0; m < lags; m++)
      if (replica(window_low + m, window_low + lags, 1'b0, 1'b0) != observed_i[m]
          || replica(window_low + m, window_low + lags, 1'b0, 1'b1) != observed_q[m]) begin
        race_miss($sformatf("%s: replica %0d is (%0d, %0d), the old settings give (%0d, %0d), and no switch in samples %0d to %0d fits",
                            where, window_low + m, observed_i[m], observed_q[m],
                            replica(window_low + m, window_low + lags, 1'b0, 1'b0),
                            replica(window_low + m, window_low + lags, 1'b0, 1'b1), window_low + 1, window_low + lags - 1));
        return;
      end
    race_miss($sformatf("%s: the write did not reach samples %0d to %0d", where, window_low + 1, window_low + lags - 1));
  endtask

  // A mixed sample must differ from every clean switch, or a sweep point could not see it
  task automatic check_race_stimulus(input int window_low, input string what);
    int observed_i[];
    int observed_q[];
    observed_i = new[lags];
    observed_q = new[lags];
    for (int s = window_low; s < window_low + lags - 16; s++) begin
      for (int m = 0; m < lags; m++) begin
        observed_i[m] = replica(window_low + m, s, 1'b1, 1'b0);
        observed_q[m] = replica(window_low + m, s, 1'b1, 1'b1);
      end
      for (int t = window_low; t <= window_low + lags; t++)
        if (window_matches(window_low, t, 1'b0, observed_i, observed_q))
          fail($sformatf("write_race: %s stimulus hides a mixed sample %0d", what, s));
    end
  endtask

  task automatic race_settings_write(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data, 1'b0, "write_race settings");
  endtask

  function automatic logic [31:0] weight_word(input int value_i, input int value_q);
    return {6'd0, 10'(value_q), 6'd0, 10'(value_i)};
  endfunction

  // Every weight and coefficient register, written against the stream at both clk phases of a
  // sample. The register under test swaps between two values of opposite sign, and the others
  // stay zero.
  task automatic run_replica_races();
    int dump;
    int value;
    race_mode = RACE_MODE_REPLICA;
    for (int k = 0; k < 4; k++)
      race_settings_write(ADDRESS_WEIGHT + 12'(4 * k), 32'h0);
    race_settings_write(ADDRESS_COEFFICIENT + 12'h1C, 32'h0);
    race_settings_write(ADDRESS_AGC, 32'h0);
    race_settings_write(ADDRESS_DUMP_LENGTH, RACE_DUMP_LENGTH);
    race_settings_write(ADDRESS_CHANNELS, (lags << 16) | (lags << 8) | 1);
    race_settings_write(ADDRESS_COMMIT, 32'h1);

    // Dump 1 clears its taps
    race_stop = RACE_FIRST_DUMP + RACE_DUMP_LENGTH + 4;
    wait_race_index(race_stop);
    wait (irq);
    apb_write(ADDRESS_BANK, 32'h1, 1'b0, "write_race first dump release");

    dump = 2;
    for (int kind = RACE_WEIGHTS; kind <= RACE_COEFFICIENTS; kind++) begin
      race_kind = kind;
      for (int target = 0; target < (kind == RACE_WEIGHTS ? 4 : 8); target++) begin
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < 4; k++) begin
            race_weight_i[s][k] = 0;
            race_weight_q[s][k] = 0;
          end
          for (int i = 0; i < 8; i++)
            race_coefficient[s][i] = 0;
          value = s == 0 ? 511 : -511;
          if (kind == RACE_WEIGHTS) begin
            race_element = target;
            if (target % 2 == 0)
              race_weight_i[s][target] = value;
            else
              race_weight_q[s][target] = value;
            race_coefficient[s][0] = 511;
          end else begin
            race_element = 0;
            race_weight_i[s][0] = 511;
            race_coefficient[s][target] = value;
          end
        end

        // Old values while the stream is paused
        for (int k = 0; k < 4; k++)
          race_settings_write(ADDRESS_WEIGHT + 12'(4 * k), weight_word(race_weight_i[0][k], race_weight_q[0][k]));
        for (int i = 0; i < 8; i++)
          race_settings_write(ADDRESS_COEFFICIENT + 12'(4 * i), 32'(10'(race_coefficient[0][i])));

        for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
          if (kind == RACE_WEIGHTS)
            race_replica_point(dump, offset, ADDRESS_WEIGHT + 12'(4 * target),
                               weight_word(race_weight_i[1][target], race_weight_q[1][target]),
                               $sformatf("WEIGHT_%0d write", target));
          else
            race_replica_point(dump, offset, ADDRESS_COEFFICIENT + 12'(4 * target),
                               32'(10'(race_coefficient[1][target])), $sformatf("COEF_%0d write", target));
          if (offset == 0)
            check_race_stimulus(RACE_FIRST_DUMP + (dump - 1) * RACE_DUMP_LENGTH + RACE_WRITE_INDEX - RACE_WINDOW_LEAD,
                                $sformatf("%s %0d", kind == RACE_WEIGHTS ? "WEIGHT" : "COEF", target));
          for (int k = 0; k < 4; k++) begin
            value = race_weight_i[0][k];
            race_weight_i[0][k] = race_weight_i[1][k];
            race_weight_i[1][k] = value;
            value = race_weight_q[0][k];
            race_weight_q[0][k] = race_weight_q[1][k];
            race_weight_q[1][k] = value;
          end
          for (int i = 0; i < 8; i++) begin
            value = race_coefficient[0][i];
            race_coefficient[0][i] = race_coefficient[1][i];
            race_coefficient[1][i] = value;
          end
          dump++;
        end
      end
    end
  endtask

  // Gain writes across a block start, with AGC on for the normalizer under test and the stream
  // kept small so that every block raises its gain. A write before the block's first sample gives
  // the written gain stepped once, and one after it the written gain. Each sweep must see both.
  task automatic run_gain_races();
    logic [11:0] address;
    logic [31:0] data;
    int block;
    int written;
    int held;
    int outcome;
    bit seen_before;
    bit seen_after;
    string name;
    string where;
    string outcomes;
    string stream;
    race_mode = RACE_MODE_GAIN;
    race_settings_write(ADDRESS_AGC, 32'h0);
    race_settings_write(ADDRESS_DUMP_LENGTH, 32'd57500);
    race_settings_write(ADDRESS_CHANNELS, (1 << 16) | (1 << 8) | 3);
    race_settings_write(ADDRESS_COMMIT, 32'h1);
    race_stop = 32'h7FFFFFFF;
    block = 1;
    for (int normalizer = 0; normalizer < 3; normalizer++) begin
      address = normalizer == 0 ? ADDRESS_GAIN_DIRECT : normalizer == 1 ? ADDRESS_GAIN_LHCP : ADDRESS_GAIN_RHCP;
      name = normalizer == 0 ? "GAIN_DIRECT" : normalizer == 1 ? "GAIN_LHCP" : "GAIN_RHCP";

      // Gain and AGC set in the middle of a block
      wait_race_index(RACE_FIRST_DUMP + block * RACE_BLOCK + RACE_BLOCK / 4);
      race_settings_write(ADDRESS_AGC, 1 << normalizer);
      race_settings_write(address, RACE_GAIN_HIGH);
      apb_check(address, RACE_GAIN_HIGH, 32'hFFFFFFFF, {name, " after a write in the middle of a block"});
      held = RACE_GAIN_HIGH;
      written = RACE_GAIN_LOW;

      for (int paused = 0; paused < 2; paused++) begin
        seen_before = 0;
        seen_after = 0;
        outcomes = "";
        stream = "in a steady stream";
        if (paused)
          stream = "after a pause";
        for (int offset = race_gain_first[normalizer][paused]; offset <= race_gain_last[normalizer][paused];
             offset++) begin
          block++;
          race_points++;
          where = $sformatf("%s write of %0d at offset %0d to block %0d %s", name, written, offset, block, stream);
          apb_check(address, held, 32'hFFFFFFFF, {where, ": gain before the write"});
          race_write(RACE_FIRST_DUMP + block * RACE_BLOCK, offset, paused ? 0 : RACE_RUN_IN,
                     paused ? RACE_PAUSE_CYCLES : 0, address, written, where);
          apb_read(address, data, 1'b0, where);
          outcome = data;
          if (race_next >= RACE_FIRST_DUMP + (block + 1) * RACE_BLOCK)
            fail($sformatf("write_race: %s read back after the block", where));
          if (outcome == written) begin
            seen_after = 1;
            outcomes = {outcomes, " after"};
          end else if (outcome == raised_gain(written)) begin
            seen_before = 1;
            outcomes = {outcomes, " before"};
          end else begin
            outcomes = {outcomes, " lost"};
            race_miss($sformatf("%s: reads %0d, expected %0d or %0d%s", where, outcome, written, raised_gain(written),
                                outcome == raised_gain(held) ? " (the write is lost, the old gain stepped)" : ""));
          end
          held = outcome;
          written = written == RACE_GAIN_LOW ? RACE_GAIN_HIGH : RACE_GAIN_LOW;
        end
        $display("write_race: %s %s, offsets %0d to %0d:%s", name, stream, race_gain_first[normalizer][paused],
                 race_gain_last[normalizer][paused], outcomes);
        if (!seen_before || !seen_after)
          race_miss($sformatf("%s %s: the sweep did not cross the block start", name, stream));
      end

      // Adaptation from the last written gain
      block++;
      wait_race_index(RACE_FIRST_DUMP + block * RACE_BLOCK + 16);
      apb_check(address, raised_gain(held), 32'hFFFFFFFF, {name, " one block after the last write"});
    end
  endtask

  task automatic run_write_race();
    race_next = 0;
    race_stop = 0;
    race_plan_index = -1;
    race_plan_ready = 0;
    race_last_edge = 0;
    race_misses = 0;
    race_points = 0;
    race_impulse = -1;
    race_element = 0;
    fork
      drive_race_stream();
    join_none
    run_replica_races();

    // Core reset, so that the normalizers count their blocks from sample 0
    race_stop = 0;
    repeat (8)
      @(posedge clk);
    reset_operation(RESET_CORE, RESET_MINIMUM_NS);
    check_after_reset(RESET_CORE);
    race_samples.delete();
    race_next = 0;
    race_last_edge = clk_rises;
    run_gain_races();
    $display("write_race: %0d sweep points, %0d missed", race_points, race_misses);
    if (race_misses > 0)
      fail($sformatf("write_race: %0d of %0d sweep points missed", race_misses, race_points));
  endtask

  // Main sequence
  initial begin
    logic [31:0] data;
    logic error;
    bit completed;
    string expected_file;
    realtime release_time;
    real clk_phase_ns;
    real pclk_phase_ns;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_folder = {case_folder, "/", case_name, "/"};
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9E3779B9 + 32'h2545F491;
    if (random_state == 0)
      random_state = 1;
    sample_drive_ns = clk_period_ns / 4.0;

    // Bench state
    failed = 0;
    workload = 0;
    cycles_limit = 0;
    meta_lags = -1;
    meta_dumps = -1;
    meta_drops = -1;
    main_dump_count = 0;
    alternative_dump_count = -1;
    main_matches = 0;
    alternative_matches = 0;
    clk_rises = 0;
    pclk_rises = 0;
    pclk_rise_time = 0.0;
    presetn_fall_time = 0.0;
    core_fall_pclk_rises = 0;
    core_release_pclk_rises = 0;
    apb_release_pclk_rises = 0;
    core_release_unchecked = 0;
    monitors_on = 0;
    checks_armed = 0;
    irq_forbidden = 0;
    lines_offered = 0;
    operations_done = 0;
    stream_done = 0;
    random_stream_enabled = 0;
    random_stream_idle = 0;
    serving = 1;
    service_busy = 0;
    bank_dumps = 0;
    bank_word = 0;
    bank_half = 0;
    last_handover = 0;
    handover_known = 1;
    dumps_checked = 0;
    last_accepted_cycle = -2;
    core_release_clk_rises = 0;
    dumps_since_reset = 0;
    first_dump_number = 0;
    last_dump_number = 0;
    dumped_samples = 0;
    lags = 0;
    longest_transfer = 0;

    // Case
    if (test_name == "reset_phases") begin
      cycles_limit = 100000;
    end else if (test_name == "write_race") begin
      cycles_limit = 200000;
    end else begin
      if (case_name == "")
        fail("no +case given");
      read_case();
    end

    // Power-on reset from a random state, at the minimum length. Both resets start released
    // until each synchronizer has seen three edges of its clock, so that their outputs fall when
    // the resets are asserted; held low from time 0 in a two-state simulator that starts from
    // zero, they would never fall and gated flops would miss their reset.
    rst_n = 1'b1;
    presetn = 1'b1;
    clk = 1'b0;
    pclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = random_word();
    smp_valid = random_word() % 2;
    smp_data = random_sample();
    bus_idle();
    if (workload) begin
      paddr = '0;
      pwrite = 1'b0;
      pwdata = '0;
    end
    clk_phase_ns = (random_word() % $rtoi(clk_period_ns * 1000.0)) / 1000.0;
    pclk_phase_ns = (random_word() % 20000) / 1000.0;
    fork
      run_clk(clk_phase_ns);
      run_pclk(pclk_phase_ns);
    join_none
    wait_pclk_rises(0, 3);
    while (clk_rises < 3)
      @(posedge clk);
    #((random_word() % 20000) / 1000.0);
    smp_valid = 1'b0;
    assert_resets(RESET_BOTH);
    release_time = $realtime + RESET_MINIMUM_NS;
    @(posedge pclk);
    monitors_on = 1;
    #(release_time - $realtime);
    release_resets(RESET_BOTH);
    checks_armed = 1;

    // First access after both resets, refused or completed
    apb_access(1'b0, ADDRESS_ID, 32'h0, data, error, completed);
    if (!completed)
      fail("access in the first pclk cycle after both resets abandoned");
    if (!error && data[31:8] !== ID_CODE)
      fail($sformatf("ID reads 0x%08h in the first pclk cycle after both resets", data));
    wait_pclk_rises(core_release_pclk_rises, NORMAL_ACCESS_CYCLE - 1);
    apb_read(ADDRESS_ID, data, 1'b0, "ID");
    if (data[31:8] !== ID_CODE)
      fail($sformatf("ID reads 0x%08h", data));
    lags = data[7:0];
    if (meta_lags >= 0 && lags != meta_lags)
      fail($sformatf("ID gives LAGS %0d, the case was made for %0d", lags, meta_lags));
    if (lags < 16 || lags > 32)
      fail($sformatf("ID gives LAGS %0d, outside 16 to 32", lags));
    words_per_dump = 2 * lags + 1;
    bank_capacity = 256 / words_per_dump;
    apb_check(ADDRESS_DELAY, 32'd32, 32'hFFFFFFFF, "DELAY after reset");

    if (test_name == "reset_phases") begin
      run_reset_phases();
    end else if (test_name == "write_race") begin
      run_write_race();
    end else begin
      fork
        drive_case_stream();
      join_none
      run_case();
      if (meta_drops >= 0)
        apb_check(ADDRESS_DROPS, meta_drops, 32'h0000FFFF, "DROPS at the end");
      expected_file = main_matches ? "dumps.txt" : "dumps_alt.txt";
      $display("%0d samples offered, %0d dumps checked against %s", lines_offered, dumps_checked, expected_file);

      if (workload)
        report_throughput();
    end
    // A failure ends the run only after its time step, so code behind it may still get here
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
