// ----------------------------------------------------------------
// linnet_dec_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------
`timescale 1ns/1ps

module linnet_dec_tb;

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------
  localparam logic [63:0] MAGIC    = 64'h4C4E_4554;
  localparam logic [63:0] NEVER    = 64'hFFFF_FFFF;
  localparam int PARAM_TOKENS      = 64;
  localparam int RESET_TOKENS      = 1 << 11;
  localparam int INBOUND_TOKENS    = 1 << 17;
  localparam int BEAT_TOKENS       = 1 << 19;
  localparam int ALT_TOKENS        = 1 << 12;
  localparam int MOD_TOKENS        = 1 << 12;
  localparam int READY_TOKENS      = 1 << 13;
  localparam int BIST_TOKENS       = 1 << 16;
  localparam int FAIL_TOKENS       = 1 << 12;
  localparam int SPEC_LATENCY      = 11;

  // Parameter words, in the order tb/gen_cases.py writes them
  localparam int P_MAGIC           = 0;
  localparam int P_DSP_PERIOD      = 1;
  localparam int P_FAB_PERIOD      = 2;
  localparam int P_DSP_FIRST       = 3;
  localparam int P_FAB_FIRST       = 4;
  localparam int P_END             = 5;
  localparam int P_JUDGE           = 6;
  localparam int P_RESETS          = 7;
  localparam int P_MOD_KIND        = 8;
  localparam int P_SEED            = 9;
  localparam int P_CODES           = 13;
  localparam int P_CODE            = 14;
  localparam int P_MOD_STEPS       = 22;
  localparam int P_READY_KIND      = 23;
  localparam int P_READY_SEED      = 24;
  localparam int P_READY_PERCENT   = 25;
  localparam int P_READY_WINDOWS   = 26;
  localparam int P_INBOUND         = 27;
  localparam int P_BEATS           = 28;
  localparam int P_ALTS            = 29;
  localparam int P_LATENCY_ON      = 30;
  localparam int P_LATENCY_FIRST   = 31;
  localparam int P_LATENCY_LAST    = 32;
  localparam int P_WRITE_PARITY    = 33;
  localparam int P_RATE_ON         = 34;
  localparam int P_RATE_FIRST      = 35;
  localparam int P_RATE_LAST       = 36;
  localparam int P_SETTLE_CHECKS   = 37;
  localparam int P_SETTLE          = 38;
  localparam int P_BIST_STEPS      = 46;
  localparam int P_FAIL_STEPS      = 47;
  localparam int P_END_MAGIC       = 48;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        clk_dsp;
  logic        rst_dsp_n;
  logic        clk_fab;
  logic        rst_fab_n;
  logic [11:0] mod_data [4];
  logic [31:0] fab_in_data;
  logic        fab_in_valid;
  logic        fab_in_ready;
  logic [63:0] fab_out_data;
  logic        fab_out_valid;
  logic        fab_out_ready;
  logic        fab_out_reply;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        bist_en;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic [3:0]  bist_data;
  logic [15:0] bist_fail;

  linnet_dec dut (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .mod0_data     (mod_data[0]),
    .mod1_data     (mod_data[1]),
    .mod2_data     (mod_data[2]),
    .mod3_data     (mod_data[3]),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_reply (fab_out_reply),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_clear    (bist_clear),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------
  logic [63:0] param_file   [PARAM_TOKENS];
  logic [63:0] reset_file   [RESET_TOKENS];
  logic [63:0] inbound_file [INBOUND_TOKENS];
  logic [63:0] beat_file    [BEAT_TOKENS];
  logic [63:0] alt_file     [ALT_TOKENS];
  logic [63:0] mod_file     [MOD_TOKENS];
  logic [63:0] ready_file   [READY_TOKENS];
  logic [63:0] bist_file    [BIST_TOKENS];
  logic [63:0] fail_file    [FAIL_TOKENS];

  string       test_name;
  string       case_dir;
  longint      dsp_period;
  longint      fab_period;
  longint      dsp_first;
  longint      fab_first;
  longint      end_ps;
  longint      judge_edge;

  int          reset_count;
  int          inbound_count;
  int          beat_count;
  int          alt_count;
  int          mod_kind;
  int          mod_steps;
  int          mod_next;
  int          code_count;
  logic [2:0]  code_table [8];
  logic [31:0] mod_state [4];
  int          ready_kind;
  int          ready_percent;
  int          ready_windows;
  int          ready_next;
  logic [31:0] ready_state;
  int          bist_steps;
  int          bist_next;
  int          fail_steps;
  int          fail_next;
  int          fail_checks;

  // Expected traffic
  longint      in_earliest [];
  logic [31:0] in_word [];
  longint      in_accept [];
  longint      beat_edge [];
  logic        beat_reply [];
  logic [63:0] beat_data [];
  logic [63:0] alt_data [int];

  // Progress
  bit          case_loaded;
  int          in_next;
  int          beat_next;
  int          fail_count;
  int          alt_taken;
  bit          finished;
  longint      seen_edge [$];
  logic [63:0] seen_data [$];

  // Protocol checks
  bit          hold_pending;
  logic        hold_reply;
  logic [63:0] hold_data;
  longint      fab_reset_edge;
  int          fab_low_edges;
  longint      dsp_low_since;

  // Figures and settle checks
  bit          latency_on;
  longint      latency_first;
  longint      latency_last;
  int          write_parity;
  bit          rate_on;
  longint      rate_first;
  longint      rate_last;
  int          settle_checks;
  int          settle_word [4];
  int          settle_channel [4];
  longint      settle_effect [4];
  int          settle_zeros [4];
  bit          settle_done [4];
  int          hb_taps;

  // ----------------------------------------------------------------
  // Edge arithmetic
  // ----------------------------------------------------------------
  function automatic longint t_dsp(longint clock_edge);
    return dsp_first + clock_edge * dsp_period;
  endfunction

  function automatic longint t_fab(longint clock_edge);
    return fab_first + clock_edge * fab_period;
  endfunction

  function automatic longint dsp_after(longint time_ps);
    return (time_ps < dsp_first) ? 0 : (time_ps - dsp_first) / dsp_period + 1;
  endfunction

  // The FIFO write edge of a beat accepted at edge f is a clk_dsp edge whose
  // third following clk_fab edge is f-1, so it lies between fab edges f-4 and f-3.
  function automatic longint first_candidate(longint clock_edge);
    return dsp_after(t_fab(clock_edge - 4));
  endfunction

  function automatic longint last_candidate(longint clock_edge);
    return dsp_after(t_fab(clock_edge - 3)) - 1;
  endfunction

  function automatic longint write_edge(longint clock_edge, int parity);
    if (clock_edge < 4)
      return -1;
    for (longint w = first_candidate(clock_edge); w <= last_candidate(clock_edge); w++)
      if (int'(w % 2) == parity)
        return w;
    return -1;
  endfunction

  function automatic string describe(logic reply, logic [63:0] data);
    if (reply)
      return $sformatf("reply kind %h header %07h value %08h", data[63:60], data[59:32], data[31:0]);
    return $sformatf("samples %0d %0d %0d %0d", $signed(data[15:0]), $signed(data[31:16]),
                     $signed(data[47:32]), $signed(data[63:48]));
  endfunction

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------
  task automatic fail(string message);
    if (finished)
      return;
    fail_count++;
    if (fail_count <= 10)
      $display("BENCH FAIL: %s", message);
    else if (fail_count == 11)
      $display("BENCH FAIL: further mismatches not listed");

    // The workload keeps running to its latency window, which names the latency
    if (!(latency_on && seen_edge.size() > 0 && seen_edge[$] <= latency_last))
      finish_run(0);
  endtask

  task automatic finish_run(bit complete);
    if (finished)
      return;
    finished = 1;

    if (complete) begin
      for (int i = in_next; i < inbound_count; i++)
        if (in_accept[i] != NEVER) begin
          fail_count++;
          $display("BENCH FAIL: inbound word %0d (%08h) never accepted, expected at fab edge %0d",
                   i, in_word[i], in_accept[i]);
          break;
        end
      if (beat_next < beat_count) begin
        fail_count++;
        $display("BENCH FAIL: %0d expected beats never seen, the first at fab edge %0d (%s)",
                 beat_count - beat_next, beat_edge[beat_next],
                 describe(beat_reply[beat_next], beat_data[beat_next]));
      end
      for (int i = 0; i < settle_checks; i++)
        if (!settle_done[i]) begin
          fail_count++;
          $display("BENCH FAIL: channel %0d never left its settle zeros after inbound word %0d",
                   settle_channel[i], settle_word[i]);
        end
    end

    if (latency_on)
      report_latency();
    if (rate_on)
      report_rate();

    $display("%s: %0d of %0d beats and %0d of %0d inbound words checked, %0d fields of a cut load read back with the value the model did not pick",
             test_name, beat_next, beat_count, in_next, inbound_count, alt_taken);
    $display("%s: bist_fail checked at %0d clk_dsp edges", test_name, fail_checks);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", fail_count);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Case loading
  // ----------------------------------------------------------------
  function automatic bit sealed(string name, logic [63:0] token);
    if (token === MAGIC)
      return 1;
    $display("BENCH FAIL: %s/%s is missing, short or not the generator's", case_dir, name);
    return 0;
  endfunction

  task automatic read_case(output bit ok);
    int     seed;
    real    period_ns;
    longint clock_edge;

    ok = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      ok = 0;
      return;
    end
    if ($value$plusargs("seed=%d", seed))
      case_dir = $sformatf("tests/cases/%s_seed%0d", test_name, seed);
    else
      case_dir = $sformatf("tests/cases/%s", test_name);

    foreach (param_file[i])
      param_file[i] = '0;
    $readmemh({case_dir, "/params.hex"}, param_file);
    if (!sealed("params.hex", param_file[P_MAGIC]) || !sealed("params.hex", param_file[P_END_MAGIC])) begin
      ok = 0;
      return;
    end

    dsp_period     = longint'(param_file[P_DSP_PERIOD]);
    fab_period     = longint'(param_file[P_FAB_PERIOD]);
    dsp_first      = longint'(param_file[P_DSP_FIRST]);
    fab_first      = longint'(param_file[P_FAB_FIRST]);
    end_ps         = longint'(param_file[P_END]);
    judge_edge     = longint'(param_file[P_JUDGE]);
    reset_count    = int'(param_file[P_RESETS]);
    mod_kind       = int'(param_file[P_MOD_KIND]);
    mod_steps      = int'(param_file[P_MOD_STEPS]);
    code_count     = int'(param_file[P_CODES]);
    ready_kind     = int'(param_file[P_READY_KIND]);
    ready_percent  = int'(param_file[P_READY_PERCENT]);
    ready_windows  = int'(param_file[P_READY_WINDOWS]);
    bist_steps     = int'(param_file[P_BIST_STEPS]);
    fail_steps     = int'(param_file[P_FAIL_STEPS]);
    inbound_count  = int'(param_file[P_INBOUND]);
    beat_count     = int'(param_file[P_BEATS]);
    alt_count      = int'(param_file[P_ALTS]);
    latency_on     = param_file[P_LATENCY_ON] != 0;
    latency_first  = longint'(param_file[P_LATENCY_FIRST]);
    latency_last   = longint'(param_file[P_LATENCY_LAST]);
    write_parity   = int'(param_file[P_WRITE_PARITY]);
    rate_on        = param_file[P_RATE_ON] != 0;
    rate_first     = longint'(param_file[P_RATE_FIRST]);
    rate_last      = longint'(param_file[P_RATE_LAST]);
    settle_checks  = int'(param_file[P_SETTLE_CHECKS]);
    ready_state    = param_file[P_READY_SEED][31:0];
    for (int c = 0; c < 4; c++)
      mod_state[c] = param_file[P_SEED + c][31:0];
    for (int i = 0; i < 8; i++)
      code_table[i] = param_file[P_CODE + i][2:0];
    for (int i = 0; i < 4; i++) begin
      settle_word[i]    = int'(param_file[P_SETTLE + 2 * i]);
      settle_channel[i] = int'(param_file[P_SETTLE + 2 * i + 1]);
    end

    // The cases hold exact edges, so they run only at the clock they were made for
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 < real'(dsp_period) - 0.5 || period_ns * 1000.0 > real'(dsp_period) + 0.5) begin
        $display("BENCH FAIL: +period_ns=%f, but the cases are made for a clk_dsp period of %0d ps",
                 period_ns, dsp_period);
        ok = 0;
        return;
      end
    end

    if (reset_count * 3 >= RESET_TOKENS || inbound_count * 3 >= INBOUND_TOKENS ||
        beat_count * 2 >= BEAT_TOKENS || alt_count * 2 >= ALT_TOKENS ||
        mod_steps * 2 >= MOD_TOKENS || ready_windows * 2 >= READY_TOKENS || settle_checks > 4 ||
        bist_steps * 2 >= BIST_TOKENS || fail_steps * 2 >= FAIL_TOKENS) begin
      $display("BENCH FAIL: %s exceeds the testbench's file sizes", case_dir);
      ok = 0;
      return;
    end

    $readmemh({case_dir, "/resets.hex"}, reset_file);
    $readmemh({case_dir, "/inbound.hex"}, inbound_file);
    $readmemh({case_dir, "/beats.hex"}, beat_file);
    $readmemh({case_dir, "/alts.hex"}, alt_file);
    if (mod_kind == 1)
      $readmemh({case_dir, "/mod.hex"}, mod_file);
    if (ready_kind == 2)
      $readmemh({case_dir, "/ready.hex"}, ready_file);
    $readmemh({case_dir, "/bist.hex"}, bist_file);
    $readmemh({case_dir, "/fails.hex"}, fail_file);
    if (!sealed("resets.hex", reset_file[3 * reset_count]) ||
        !sealed("inbound.hex", inbound_file[3 * inbound_count]) ||
        !sealed("beats.hex", beat_file[2 * beat_count]) ||
        !sealed("alts.hex", alt_file[2 * alt_count]) ||
        (mod_kind == 1 && !sealed("mod.hex", mod_file[2 * mod_steps])) ||
        (ready_kind == 2 && !sealed("ready.hex", ready_file[2 * ready_windows])) ||
        !sealed("bist.hex", bist_file[2 * bist_steps]) ||
        !sealed("fails.hex", fail_file[2 * fail_steps])) begin
      ok = 0;
      return;
    end

    in_earliest = new[inbound_count];
    in_word     = new[inbound_count];
    in_accept   = new[inbound_count];
    for (int i = 0; i < inbound_count; i++) begin
      in_earliest[i] = longint'(inbound_file[3 * i]);
      in_word[i]     = inbound_file[3 * i + 1][31:0];
      in_accept[i]   = longint'(inbound_file[3 * i + 2]);
    end

    // Beat edges are stored as increments, with the reply flag in bit 0
    beat_edge  = new[beat_count];
    beat_reply = new[beat_count];
    beat_data  = new[beat_count];
    clock_edge = 0;
    for (int i = 0; i < beat_count; i++) begin
      clock_edge += longint'(beat_file[2 * i] >> 1);
      beat_edge[i]  = clock_edge;
      beat_reply[i] = beat_file[2 * i][0];
      beat_data[i]  = beat_file[2 * i + 1];
    end
    for (int i = 0; i < alt_count; i++)
      alt_data[int'(alt_file[2 * i])] = alt_file[2 * i + 1];
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Word of clk_dsp edge k, called once per edge in order. A listed
  // modulator stream is held as steps: the edge from which a word holds, and
  // the word.
  task automatic drive_mod(longint clock_edge);
    logic [11:0] raw;
    logic [11:0] word;

    while (mod_kind == 1 && mod_next < mod_steps && longint'(mod_file[2 * mod_next]) <= clock_edge)
      mod_next++;
    for (int c = 0; c < 4; c++) begin
      if (mod_kind == 0) begin
        mod_state[c] = xorshift(mod_state[c]);
        raw = mod_state[c][11:0];
      end else begin
        raw = (mod_next > 0) ? mod_file[2 * mod_next - 1][12 * c +: 12] : 12'd0;
      end
      word = raw;
      if (code_count > 0)
        for (int k = 0; k < 4; k++)
          word[3 * k +: 3] = code_table[int'(raw[3 * k +: 3]) % code_count];
      mod_data[c] = word;
    end
  endtask

  // Memory test pins of clk_dsp edge k, held as steps: the edge from which
  // they hold, and en, wen, ren, clear, addr and data packed in bits 16:0
  task automatic drive_bist(longint clock_edge);
    logic [16:0] pins;

    while (bist_next < bist_steps && longint'(bist_file[2 * bist_next]) <= clock_edge)
      bist_next++;
    pins = (bist_next > 0) ? bist_file[2 * bist_next - 1][16:0] : '0;
    bist_en    = pins[16];
    bist_wen   = pins[15];
    bist_ren   = pins[14];
    bist_clear = pins[13];
    bist_addr  = pins[11:4];
    bist_data  = pins[3:0];
  endtask

  // bist_fail as held before clk_dsp edge k, against the model's value after
  // edge k-1 in the bits that the case judges
  task automatic check_fail(longint clock_edge);
    logic [15:0] expected;
    logic [15:0] judged;

    while (fail_next < fail_steps && longint'(fail_file[2 * fail_next]) <= clock_edge)
      fail_next++;
    if (fail_next == 0 || finished)
      return;
    expected = fail_file[2 * fail_next - 1][15:0];
    judged   = fail_file[2 * fail_next - 1][31:16];
    if (judged == '0)
      return;
    fail_checks++;
    if (((bist_fail ^ expected) & judged) != '0)
      fail($sformatf("dsp edge %0d: bist_fail %04h, expected %04h (judged bits %04h)", clock_edge,
                     bist_fail, expected, judged));
  endtask

  // fab_out_ready of clk_fab edge j, called once per edge in order
  function automatic logic ready_at(longint clock_edge);
    case (ready_kind)
      1: begin
        ready_state = xorshift(ready_state);
        return (ready_state % 100) < ready_percent;
      end
      2: begin
        while (ready_next < ready_windows && longint'(ready_file[2 * ready_next + 1]) <= clock_edge)
          ready_next++;
        return !(ready_next < ready_windows && longint'(ready_file[2 * ready_next]) <= clock_edge);
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_fab(longint clock_edge);
    if (in_next < inbound_count && in_earliest[in_next] <= clock_edge) begin
      fab_in_valid = 1'b1;
      fab_in_data  = in_word[in_next];
    end else begin
      fab_in_valid = 1'b0;
      fab_in_data  = '0;
    end
    fab_out_ready = ready_at(clock_edge);
  endtask

  // ----------------------------------------------------------------
  // Checks at a clk_fab edge, on the values before it
  // ----------------------------------------------------------------
  task automatic check_inbound(longint clock_edge, logic taken);
    if (in_next >= inbound_count)
      return;
    if (taken && in_accept[in_next] != clock_edge)
      fail($sformatf("inbound word %0d (%08h) accepted at fab edge %0d, expected %s", in_next,
                     in_word[in_next], clock_edge, (in_accept[in_next] == NEVER) ? "never" :
                     $sformatf("at fab edge %0d", in_accept[in_next])));
    else if (!taken && in_accept[in_next] == clock_edge)
      fail($sformatf("inbound word %0d (%08h) not accepted at fab edge %0d (fab_in_valid %b, fab_in_ready %b)",
                     in_next, in_word[in_next], clock_edge, fab_in_valid, fab_in_ready));
  endtask

  task automatic check_outbound(longint clock_edge, logic taken);
    logic match;

    if (taken) begin
      if (beat_next >= beat_count) begin
        fail($sformatf("fab edge %0d: beat accepted after the last expected one (%s)", clock_edge,
                       describe(fab_out_reply, fab_out_data)));
        return;
      end
      match = beat_edge[beat_next] == clock_edge && beat_reply[beat_next] == fab_out_reply &&
              (beat_data[beat_next] == fab_out_data ||
               (alt_data.exists(beat_next) && alt_data[beat_next] == fab_out_data));
      if (match && beat_data[beat_next] != fab_out_data)
        alt_taken++;
      if (!match)
        fail($sformatf("beat %0d accepted at fab edge %0d (%s), expected at fab edge %0d (%s)%s",
                       beat_next, clock_edge, describe(fab_out_reply, fab_out_data), beat_edge[beat_next],
                       describe(beat_reply[beat_next], beat_data[beat_next]),
                       alt_data.exists(beat_next) ? $sformatf(" or value %04h", alt_data[beat_next][15:0]) : ""));
      beat_next++;
    end else if (beat_next < beat_count && beat_edge[beat_next] <= clock_edge) begin
      fail($sformatf("beat %0d expected at fab edge %0d (%s) not accepted (fab_out_valid %b, fab_out_ready %b)",
                     beat_next, beat_edge[beat_next], describe(beat_reply[beat_next], beat_data[beat_next]),
                     fab_out_valid, fab_out_ready));
      beat_next++;
    end
  endtask

  // A presented beat holds until accepted, across a dsp reset too
  task automatic check_hold(longint clock_edge);
    if (hold_pending && clock_edge - fab_reset_edge > 4 &&
        (!fab_out_valid || fab_out_reply != hold_reply || fab_out_data != hold_data))
      fail($sformatf("fab edge %0d: beat (%s) withdrawn or changed before acceptance",
                     clock_edge, describe(hold_reply, hold_data)));
  endtask

  // No transfer while the logic behind a port is held in reset
  task automatic check_reset_quiet(longint clock_edge, longint now);
    if (fab_low_edges >= 4 && (fab_in_ready || fab_out_valid))
      fail($sformatf("fab edge %0d: rst_fab_n low for %0d edges, fab_in_ready %b, fab_out_valid %b",
                     clock_edge, fab_low_edges, fab_in_ready, fab_out_valid));
    if (!rst_dsp_n && now - dsp_low_since >= 70000 && fab_in_ready)
      fail($sformatf("fab edge %0d: fab_in_ready high with rst_dsp_n low since %0d ps", clock_edge,
                     dsp_low_since));
  endtask

  // Zero samples of a channel after its enable or unmute takes effect
  task automatic track_settle(longint clock_edge, logic [63:0] data);
    longint write;
    logic [15:0] sample;

    for (int i = 0; i < settle_checks; i++) begin
      if (finished)
        return;
      if (settle_done[i] || settle_effect[i] < 0)
        continue;
      write = write_edge(clock_edge, write_parity);
      if (write < 0) begin
        fail($sformatf("fab edge %0d: sample beat follows no FIFO write edge of the run's phase", clock_edge));
        return;
      end
      if (write <= settle_effect[i])
        continue;
      sample = data[16 * settle_channel[i] +: 16];
      if (sample == 0) begin
        settle_zeros[i]++;
        continue;
      end
      settle_done[i] = 1;
      if (hb_taps == 0)
        fail("settle count checked before an ID reply gave HB_TAPS");
      else if (settle_zeros[i] != (hb_taps + 21) / 2)
        fail($sformatf("channel %0d wrote %0d zero samples after CTRL took effect at dsp edge %0d, the settle count is %0d",
                       settle_channel[i], settle_zeros[i], settle_effect[i], (hb_taps + 21) / 2));
      else
        $display("channel %0d: %0d zero samples after dsp edge %0d, then its own", settle_channel[i],
                 settle_zeros[i], settle_effect[i]);
    end
  endtask

  task automatic sample_fab(longint clock_edge, longint now);
    logic in_taken;
    logic out_taken;

    in_taken  = fab_in_valid && fab_in_ready;
    out_taken = fab_out_valid && fab_out_ready;
    if (!rst_fab_n) begin
      fab_low_edges++;
      fab_reset_edge = clock_edge;
    end else begin
      fab_low_edges = 0;
    end

    if (clock_edge >= judge_edge) begin
      check_reset_quiet(clock_edge, now);
      if (!finished)
        check_hold(clock_edge);
      if (!finished)
        check_inbound(clock_edge, in_taken);
      if (!finished)
        check_outbound(clock_edge, out_taken);
      if (finished)
        return;
      if (out_taken && !fab_out_reply) begin
        seen_edge.push_back(clock_edge);
        seen_data.push_back(fab_out_data);
        track_settle(clock_edge, fab_out_data);
      end
      if (out_taken && fab_out_reply && fab_out_data[63:60] == 4'h1 && fab_out_data[59:32] == '0)
        hb_taps = int'(fab_out_data[7:0]);
    end

    if (in_taken && in_next < inbound_count) begin
      for (int i = 0; i < settle_checks; i++)
        if (settle_word[i] == in_next)
          settle_effect[i] = dsp_after(t_fab(clock_edge)) + 2;
      in_next++;
    end
    hold_pending = fab_out_valid && !fab_out_ready;
    hold_reply   = fab_out_reply;
    hold_data    = fab_out_data;

    if (fail_count > 0 && latency_on && clock_edge > latency_last)
      finish_run(0);
  endtask

  // ----------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------
  // The model's samples by modulator word (W - 11), against the seen beats at
  // W - L for every L from 9 to 13, W taken from each beat's accepting edge
  task automatic report_latency();
    logic [63:0] by_word [longint];
    bit          agrees [9:13];
    int          found;
    int          checked;
    int          latency;
    longint      write;
    bit          hit;

    for (int i = 0; i < beat_count; i++) begin
      if (beat_reply[i] || beat_edge[i] < latency_first || beat_edge[i] > latency_last)
        continue;
      write = write_edge(beat_edge[i], write_parity);
      if (write < 0) begin
        fail_count++;
        $display("BENCH FAIL: expected beat at fab edge %0d follows no write edge of the run's phase",
                 beat_edge[i]);
        return;
      end
      by_word[write - SPEC_LATENCY] = beat_data[i];
    end

    for (int l = 9; l <= 13; l++)
      agrees[l] = 1;
    checked = 0;
    foreach (seen_edge[i]) begin
      if (seen_edge[i] < latency_first || seen_edge[i] > latency_last)
        continue;
      checked++;
      for (int l = 9; l <= 13; l++) begin
        hit = 0;
        for (longint w = first_candidate(seen_edge[i]); w <= last_candidate(seen_edge[i]); w++)
          if (by_word.exists(w - l) && by_word[w - l] == seen_data[i])
            hit = 1;
        if (!hit)
          agrees[l] = 0;
      end
    end

    found = 0;
    latency = 0;
    for (int l = 9; l <= 13; l++)
      if (agrees[l]) begin
        found++;
        latency = l;
      end
    if (checked == 0) begin
      fail_count++;
      $display("BENCH FAIL: no sample beats in the latency window, fab edges %0d to %0d",
               latency_first, latency_last);
    end else if (found == 1) begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != SPEC_LATENCY) begin
        fail_count++;
        $display("BENCH FAIL: the %0d sample beats match a latency of %0d clk_dsp cycles, the specification's is %0d",
                 checked, latency, SPEC_LATENCY);
      end
    end else begin
      fail_count++;
      $display("BENCH FAIL: the %0d sample beats match %0d of the latencies 9 to 13 clk_dsp cycles",
               checked, found);
    end
  endtask

  task automatic report_rate();
    int  count;
    real cycles;

    count = 0;
    foreach (seen_edge[i])
      if (seen_edge[i] >= rate_first && seen_edge[i] <= rate_last)
        count++;
    cycles = real'(t_fab(rate_last) - t_fab(rate_first)) / real'(dsp_period);
    if (cycles < 20000.0) begin
      fail_count++;
      $display("BENCH FAIL: rate window of %0.0f clk_dsp cycles, 20,000 needed", cycles);
      return;
    end
    $display("FIGURE out_samples_per_kcycle %0d", int'(4.0 * real'(count) * 1000.0 / cycles + 0.5));

    // Sustained traffic, as the window for the power figure
    $display("FIGURE traffic_start_ns %0d", t_fab(rate_first) / 1000);
    $display("FIGURE traffic_end_ns %0d", t_fab(rate_last) / 1000);
  endtask

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  task automatic run_dsp_clock();
    longint now;
    longint clock_edge;

    now = 0;
    clock_edge = 0;
    while (t_dsp(clock_edge) < end_ps) begin
      #((t_dsp(clock_edge) - now) * 1ps);
      check_fail(clock_edge);
      clk_dsp = 1'b1;
      #1ps;
      drive_mod(clock_edge + 1);
      drive_bist(clock_edge + 1);
      #((dsp_period / 2 - 1) * 1ps);
      clk_dsp = 1'b0;
      now = t_dsp(clock_edge) + dsp_period / 2;
      clock_edge++;
    end
  endtask

  task automatic run_fab_clock();
    longint now;
    longint clock_edge;

    now = 0;
    clock_edge = 0;
    while (t_fab(clock_edge) < end_ps) begin
      #((t_fab(clock_edge) - now) * 1ps);
      sample_fab(clock_edge, t_fab(clock_edge));
      clk_fab = 1'b1;
      #1ps;
      drive_fab(clock_edge + 1);
      #((fab_period / 2 - 1) * 1ps);
      clk_fab = 1'b0;
      now = t_fab(clock_edge) + fab_period / 2;
      clock_edge++;
    end
  endtask

  // Kinds 0 and 1 are rst_dsp_n and rst_fab_n pulses, kind 2 a scan_mode window
  task automatic run_reset(int kind);
    longint now;
    longint start;
    longint stop;

    now = 0;
    for (int i = 0; i < reset_count; i++) begin
      if (int'(reset_file[3 * i]) != kind)
        continue;
      start = longint'(reset_file[3 * i + 1]);
      stop  = longint'(reset_file[3 * i + 2]);
      #((start - now) * 1ps);
      case (kind)
        0: begin
          rst_dsp_n     = 1'b0;
          dsp_low_since = start;
        end
        1:       rst_fab_n = 1'b0;
        default: scan_mode = 1'b1;
      endcase
      #((stop - start) * 1ps);
      case (kind)
        0:       rst_dsp_n = 1'b1;
        1:       rst_fab_n = 1'b1;
        default: scan_mode = 1'b0;
      endcase
      now = stop;
    end
  endtask

  task automatic run_watchdog();
    #((end_ps + 1000000) * 1ps);
    if (!finished) begin
      $display("BENCH FAIL: watchdog, run still going 1 us after its end at %0d ps", end_ps);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------
  initial begin : run
    bit ok;

    case_loaded    = 0;
    clk_dsp        = 1'b0;
    clk_fab        = 1'b0;
    rst_dsp_n      = 1'b1;
    rst_fab_n      = 1'b1;
    for (int c = 0; c < 4; c++)
      mod_data[c]  = '0;
    fab_in_data    = '0;
    fab_in_valid   = 1'b0;
    fab_out_ready  = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    bist_en        = 1'b0;
    bist_wen       = 1'b0;
    bist_ren       = 1'b0;
    bist_clear     = 1'b0;
    bist_addr      = '0;
    bist_data      = '0;
    bist_next      = 0;
    fail_next      = 0;
    fail_checks    = 0;
    in_next        = 0;
    beat_next      = 0;
    fail_count     = 0;
    alt_taken      = 0;
    finished       = 0;
    hold_pending   = 0;
    hold_reply     = 1'b0;
    hold_data      = '0;
    fab_reset_edge = -100;
    fab_low_edges  = 0;
    dsp_low_since  = 0;
    ready_next     = 0;
    mod_next       = 0;
    hb_taps        = 0;
    latency_on     = 0;
    rate_on        = 0;
    settle_checks  = 0;
    for (int i = 0; i < 4; i++) begin
      settle_effect[i] = -1;
      settle_zeros[i]  = 0;
      settle_done[i]   = 0;
    end
    seen_edge.delete();
    seen_data.delete();
    alt_data.delete();
    test_name = "";
    case_dir  = "";

    read_case(ok);
    if (!ok) begin
      finished = 1;
      $display("BENCH FAIL: case not loaded");
      $finish;
      disable run;
    end
    $display("%s: %0d beats, %0d inbound words, %0d resets, judged from fab edge %0d, ends at %0d ps",
             test_name, beat_count, inbound_count, reset_count, judge_edge, end_ps);

    drive_mod(0);
    drive_bist(0);
    drive_fab(0);
    case_loaded = 1;

    #(end_ps * 1ps);
    finish_run(1);
  end

  initial begin : dsp_clock
    wait (case_loaded);
    run_dsp_clock();
  end

  initial begin : fab_clock
    wait (case_loaded);
    run_fab_clock();
  end

  initial begin : dsp_reset
    wait (case_loaded);
    run_reset(0);
  end

  initial begin : fab_reset
    wait (case_loaded);
    run_reset(1);
  end

  initial begin : scan_window
    wait (case_loaded);
    run_reset(2);
  end

  initial begin : watchdog
    wait (case_loaded);
    run_watchdog();
  end

endmodule
