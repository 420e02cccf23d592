`timescale 1ns/1ps

module fifo_reset_race_tb;

  localparam real FABRIC_PERIOD_NS = 12.5;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LAG_NS = 0.3;          // core_ready_fabric behind the clears of the pointers
  localparam real RESET_NS = 6.0 * FABRIC_PERIOD_NS + 4.0 * CORE_PERIOD_NS;  // minimum length
  localparam int CLOSE_EDGE = 3;         // fabric edge after a pin falls on which in_ready falls
  localparam int KINDS = 3;              // fabric reset, core reset, both
  localparam int WORDS_BEFORE_MAX = 24;
  localparam int WORDS_AFTER = 10;
  localparam int PHASES = 16;
  localparam int STALLS = 3;             // reader not held, held from the start, held from four words before the reset
  localparam int HOLD_CYCLES = 12;
  localparam int HOLD_TO_RESET = 1000;  // core cycles, ended when the reset falls
  localparam int SKEWS = 3;
  localparam int EDGE_LIMIT = 400;

  // DEVICE
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic out_ready = 1'b0;

  logic core_reset_n;
  logic fabric_reset_n;
  logic core_clear_n;
  logic fabric_flush_n;
  logic port_open;
  logic fabric_clear_n;
  logic core_ready_fabric;
  logic core_ready_late;

  puffin_reset_control u_reset_control (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(1'b0),
    .core_reset_n(core_reset_n),
    .fabric_reset_n(fabric_reset_n),
    .core_clear_n(core_clear_n),
    .fabric_flush_n(fabric_flush_n),
    .port_open(port_open),
    .fabric_clear_n(fabric_clear_n),
    .core_ready_fabric(core_ready_fabric)
  );

  // LAG INJECTION
  // core_ready_fabric reaches the FIFO late, as an unbalanced reset tree could deliver its clear,
  // while the pointers see their clears at once.
  assign #(LAG_NS) core_ready_late = core_ready_fabric;

  puffin_ingress_fifo u_ingress_fifo (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .core_clear_n(core_clear_n),
    .fabric_flush_n(fabric_flush_n),
    .port_open(port_open),
    .core_ready_fabric(core_ready_late),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(1'b1),
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_clear_n(fabric_clear_n),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready)
  );

  // CLOCKS
  // Samples are taken just before each rising edge, so they are the values that the edge registers.
  logic fabric_take = 1'b0;
  int edges_since_fall = 0;              // fabric edges since a pin fell, 0 with both pins high
  logic core_take = 1'b0;
  logic [63:0] core_word = '0;
  real core_skew_ns = 0.0;               // added once to a low phase of core_clk

  initial begin
    #1.7;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_take = in_valid && in_ready;
      edges_since_fall = core_rst_n && fabric_rst_n ? 0 : edges_since_fall + 1;
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #4.167;
      if (core_skew_ns > 0.0) begin
        #(core_skew_ns);
        core_skew_ns = 0.0;
      end
      core_take = out_valid && out_ready;
      core_word = out_data;
      core_clk = 1'b1;
      #4.166;
      core_clk = 1'b0;
    end
  end

  // READER
  logic [63:0] read_words [$];
  int hold_cycles = 0;

  always @(posedge core_clk) begin
    if (core_take) read_words.push_back(core_word);
  end

  always @(negedge core_clk) begin
    out_ready = hold_cycles == 0;
    if (hold_cycles > 0) hold_cycles--;
  end

  // CASES
  logic [63:0] before_reset [$];
  logic [63:0] after_release [$];
  bit released = 1'b0;
  int cases_run = 0;
  int cases_failed = 0;
  int late_failed = 0;
  int close_taken [KINDS];               // cases with a word taken on the close edge
  int window_read [KINDS];               // cases in which the core read a word taken after the fall
  bit close_take;
  int late_edge;                         // edge after the close edge that took a word, or 0
  int late_word;

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "fabric reset";
      1: return "core reset";
      default: return "core and fabric reset";
    endcase
  endfunction

  function automatic real phase_of(input int index);
    case (index)
      0: return 0.05;
      1: return 0.1;
      2: return 0.15;
      3: return 0.2;
      4: return 0.25;
      5: return 0.29;
      6: return 0.31;
      7: return 0.4;
      8: return 0.6;
      9: return 1.0;
      10: return 2.0;
      11: return 3.3;
      12: return 5.0;
      13: return 7.5;
      14: return 10.0;
      default: return 12.4;
    endcase
  endfunction

  function automatic logic [63:0] word_of(input int number);
    return {16'hF1F0, 16'(cases_run), 32'(number)};
  endfunction

  // The core must read a prefix of the words taken before the reset and then every word taken
  // after the release, in order. A word in place of another fails.
  task automatic check_case(input string setting, input int kind, input int words_before);
    int kept;
    int index;
    string due;
    if (close_take) close_taken[kind]++;

    // No word may be taken after the close edge while the reset lasts
    if (late_edge > 0) begin
      late_failed++;
      if (late_failed + cases_failed <= 8) begin
        $display("case %0d (%s): the port took word %0d on fabric edge %0d after the pin fell, after the close edge",
                 cases_run, setting, late_word, late_edge);
      end
    end

    kept = 0;
    while (kept < read_words.size() && kept < before_reset.size() && read_words[kept] == before_reset[kept]) kept++;
    for (index = 0; index < after_release.size(); index++) begin
      if (kept + index >= read_words.size() || read_words[kept + index] != after_release[index]) break;
    end
    if (index == after_release.size() && kept + index == read_words.size()) begin
      if (kept > words_before) window_read[kind]++;
      return;
    end

    cases_failed++;
    if (late_failed + cases_failed > 8) return;
    due = "no word";
    if (index < after_release.size()) due = $sformatf("word %0d", after_release[index][31:0]);
    if (index == 0 && kept < before_reset.size()) due = $sformatf("word %0d (or word %0d, the first after the release)",
                                                                   before_reset[kept][31:0], after_release[0][31:0]);
    if (kept + index >= read_words.size()) begin
      $display("case %0d (%s): the core read %0d words and never %s", cases_run, setting, read_words.size(), due);
    end else begin
      $display("case %0d (%s): the core read word %0d where %s was due", cases_run, setting,
               read_words[kept + index][31:0], due);
    end
  endtask

  task automatic run_case(input int kind, input int words_before, input real phase_ns, input int stall,
                          input real skew_ns);
    int taken;
    int edges;
    int hold_from;
    string setting;
    hold_from = words_before > 4 ? words_before - 4 : 0;
    setting = $sformatf("%s %0.2f ns before an edge after %0d words, reader %s, core skew %0.1f ns",
                        kind_name(kind), phase_ns, words_before, stall == 0 ? "never held" :
                        stall == 1 ? $sformatf("held %0d cycles", HOLD_CYCLES) :
                        $sformatf("held from word %0d to the reset", hold_from), skew_ns);

    // Both resets, from which every case starts with an empty FIFO
    in_valid = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_skew_ns = skew_ns;
    #(RESET_NS);
    @(posedge fabric_clk);
    #1.0;
    read_words.delete();
    before_reset.delete();
    after_release.delete();
    released = 1'b0;
    close_take = 1'b0;
    late_edge = 0;
    late_word = 0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Stream at full rate. The reset falls phase_ns ahead of the edge after the last word before it.
    taken = 0;
    edges = 0;
    if (stall == 1) hold_cycles = HOLD_CYCLES;
    if (stall == 2 && hold_from == 0) hold_cycles = HOLD_TO_RESET;
    in_data = word_of(0);
    in_valid = 1'b1;
    while (!released || after_release.size() < WORDS_AFTER) begin
      @(posedge fabric_clk);
      edges++;
      if (edges > EDGE_LIMIT) begin
        $display("FIFO RACE FAIL: case %0d (%s) took %0d words in %0d fabric edges", cases_run, setting, taken, EDGE_LIMIT);
        $fatal(1);
      end
      if (!fabric_take) continue;
      if (edges_since_fall == CLOSE_EDGE) close_take = 1'b1;
      if (edges_since_fall > CLOSE_EDGE && late_edge == 0) begin
        late_edge = edges_since_fall;
        late_word = taken;
      end
      if (released) after_release.push_back(in_data);
      else before_reset.push_back(in_data);
      taken++;
      if (stall == 2 && taken == hold_from) hold_cycles = HOLD_TO_RESET;
      if (taken == words_before) begin
        fork
          begin
            #(FABRIC_PERIOD_NS - phase_ns);
            if (kind != 1) fabric_rst_n = 1'b0;
            if (kind != 0) core_rst_n = 1'b0;
            if (stall == 2) hold_cycles = 0;
            #(RESET_NS);
            fabric_rst_n = 1'b1;
            core_rst_n = 1'b1;
            released = 1'b1;
          end
        join_none
      end
      #0.001;
      in_data = word_of(taken);
    end
    #0.001;
    in_valid = 1'b0;

    repeat (40) @(posedge core_clk);
    check_case(setting, kind, words_before);
    cases_run++;
  endtask

  initial begin
    int planned;
    bit unexercised;
    planned = KINDS * WORDS_BEFORE_MAX * PHASES * STALLS * SKEWS;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int skew = 0; skew < SKEWS; skew++) begin
        for (int stall = 0; stall < STALLS; stall++) begin
          for (int words = 1; words <= WORDS_BEFORE_MAX; words++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
              run_case(kind, words, phase_of(phase), stall, skew * 2.9);
            end
          end
        end
      end
    end

    // Race window
    // Every kind of reset must have taken words up to the close edge, and the core must have read
    // some word taken after the pin fell, or no case met the race.
    unexercised = 1'b0;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: a word taken on the close edge in %0d cases, a word taken after the fall read by the core in %0d",
               kind_name(kind), close_taken[kind], window_read[kind]);
      if (close_taken[kind] == 0 || window_read[kind] == 0) begin
        $display("FIFO RACE FAIL: no %s case met the race", kind_name(kind));
        unexercised = 1'b1;
      end
    end

    $display("%0d of %0d cases run, %0d with a word out of place, %0d with a word taken after the close edge",
             cases_run, planned, cases_failed, late_failed);
    if (cases_run != planned || cases_run == 0) begin
      $display("FIFO RACE FAIL: %0d of %0d cases run", cases_run, planned);
      $fatal(1);
    end
    if (unexercised) $fatal(1);
    if (late_failed > 0) begin
      $display("FIFO RACE FAIL: in %0d of %0d cases the port took a word after the close edge", late_failed, cases_run);
    end
    if (cases_failed > 0) begin
      $display("FIFO RACE FAIL: in %0d of %0d cases the core read a word in place of another", cases_failed, cases_run);
    end
    if (late_failed > 0 || cases_failed > 0) $fatal(1);
    $display("FIFO RACE PASS: %0d cases, the core read every word in order and the port took none after the close edge",
             cases_run);
    $finish;
  end

endmodule
