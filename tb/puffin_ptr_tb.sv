`timescale 1ns/1ps

module puffin_ptr_tb;

  localparam int COMMAND_DEPTH = 65536;
  localparam int PIXEL_DEPTH = 16384;
  localparam int FRAME_DEPTH = 256;
  localparam longint FABRIC_HALF_PS = 6250;
  localparam longint FABRIC_PHASE_PS = 1700;    // fabric edges start 1.7 ns after the core clock
  localparam longint STALL_LIMIT_PS = 200_000_000;

  // COMMAND CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_GAPS = 8'h06;
  localparam logic [7:0] OP_SETUP = 8'h07;
  localparam logic [7:0] OP_TIMEOUT = 8'h08;
  localparam logic [7:0] OP_STALL = 8'h09;
  localparam logic [7:0] OP_RATE = 8'h0a;

  localparam int RESET_STREAM = 0;      // host keeps in_valid high through a fabric reset

  localparam int WORD_LAST = 0;
  localparam int WORD_MARK = 1;
  localparam int WORD_MEASURE = 2;
  localparam int FRAME_ALT = 0;
  localparam int FRAME_MEASURE = 1;
  localparam int FRAME_END = 7;

  localparam int RISE_NONE = 0;
  localparam int RISE_LOW = 1;
  localparam int RISE_EITHER = 2;
  localparam int RISE_HIGH = 3;
  localparam int EDGE_COUNT_LIMIT = 1000;

  // DEVICE
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic pix_valid;
  logic [31:0] pix_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  puffin_ptr dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  string test_name = "workload";
  logic [79:0] commands [COMMAND_DEPTH];
  logic [127:0] frame_table [FRAME_DEPTH];
  logic [31:0] pixels [PIXEL_DEPTH];
  int frame_count = 0;

  // SHARED STATE
  bit clocks_on = 1'b0;
  bit armed = 1'b0;                    // protocol checks start once the first reset has acted
  longint core_period_ps = 8333;
  longint core_high_ps = 4166;
  longint core_rise_ps = -1;
  longint core_next_ps = -1;
  longint core_fall_ps = -1;
  longint fabric_rise_ps = -1;
  longint fabric_next_ps = -1;
  longint fabric_fall_ps = -1;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress_ps = 0;
  longint timeout_ps = 64'd5_000_000_000;

  // samples taken just ahead of each rising edge, so they are the values that edge registers
  logic core_sample_valid = 1'b0;
  logic [31:0] core_sample_data = '0;
  logic fabric_transfer = 1'b0;
  logic fabric_sample_ready = 1'b0;
  logic fabric_sample_core_rst_n = 1'b1;
  logic fabric_sample_fabric_rst_n = 1'b1;

  // resets
  int resets_active = 0;
  int core_edges_in_reset = 0;          // core edges since core_rst_n fell
  longint core_reset_fall_ps = -1;
  longint fabric_reset_fall_ps = -1;
  bit host_abort = 1'b0;
  bit host_streams = 1'b0;              // the word on offer stays valid until the fabric reset ends
  bit mark_taken = 1'b0;
  bit mark_offered = 1'b0;
  bit mark_complete = 1'b1;
  longint last_accept_ps = 0;
  longint words_taken = 0;
  longint measure_accept_cycle = -1;

  // in_ready rise after a release
  int ready_after_core_release = 5;      // core edges, test mode 1
  int ready_after_fabric_release = 3;    // core edges, test mode 1
  int rise_after_ready = 3;              // fabric edges after the ready edge
  int rise_after_fabric_release = 5;     // fabric edges, test mode 3
  int core_edges_since_core_release = 0;
  int core_edges_since_fabric_release = 0;
  int fabric_edges_since_fabric_release = 0;
  int fabric_edges_since_release = 0;    // since the later release
  int fabric_edges_since_ready = 0;
  int ready_core_edges = 0;
  bit rise_pending = 1'b0;
  bit ready_tied = 1'b0;                 // a fabric edge fell in the time step of the ready edge
  int rise_expected = RISE_NONE;         // for the value that the last fabric edge registered
  longint core_release_ps = 0;
  longint fabric_release_ps = 0;
  longint release_ps = 0;
  longint ready_ps = -1;
  string release_name = "";
  int rises_checked = 0;
  int rise_edges_min = 0;
  int rise_edges_max = 0;
  longint rise_ps_min = 0;
  longint rise_ps_max = 0;

  // pixel monitor
  int epoch = 0;
  int frame_index = 0;
  int pixel_index = 0;
  bit match_a = 1'b0;
  bit match_b = 1'b0;
  longint frame_first_cycle [FRAME_DEPTH];
  longint frame_last_cycle [FRAME_DEPTH];
  longint frame_last_ps [FRAME_DEPTH];
  longint pixels_checked = 0;
  int frames_done = 0;
  int frames_cut = 0;
  int alternative_a = 0;
  int alternative_b = 0;
  longint last_pixel_cycle = -1;

  // ingress rate check
  longint rate_words = 0;
  longint rate_limit = 0;
  longint rate_taken = 0;
  longint rate_first_cycle = 0;

  // stream hold check
  bit stall_open = 1'b0;
  int stall_frame = 0;
  longint stall_words = 0;
  longint stall_start_words = 0;

  // Inside an expression $realtime is taken in whole time units by this simulator, so it is copied first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL test=%s at %0.3f us, core cycle %0d: %s", test_name, real'(now_ps()) / 1e6, core_cycle, text);
    $finish;
  endtask

  // CLOCKS
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
    end
    core_high_ps = core_period_ps / 2;
    wait (clocks_on);
    forever begin
      core_next_ps = now_ps() + core_period_ps - core_high_ps;
      #((core_period_ps - core_high_ps) / 1000.0);
      core_sample_valid = pix_valid;
      core_sample_data = pix_data;
      core_cycle++;
      core_rise_ps = now_ps();
      core_next_ps = core_rise_ps + core_high_ps;
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_fall_ps = now_ps();
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    fabric_next_ps = now_ps() + FABRIC_PHASE_PS;
    #(FABRIC_PHASE_PS / 1000.0);
    forever begin
      fabric_next_ps = now_ps() + FABRIC_HALF_PS;
      #(FABRIC_HALF_PS / 1000.0);
      fabric_transfer = in_valid && in_ready;
      fabric_sample_ready = in_ready;
      fabric_sample_core_rst_n = core_rst_n;
      fabric_sample_fabric_rst_n = fabric_rst_n;
      fabric_cycle++;
      fabric_rise_ps = now_ps();
      fabric_next_ps = fabric_rise_ps + FABRIC_HALF_PS;
      fabric_clk = 1'b1;
      #(FABRIC_HALF_PS / 1000.0);
      fabric_fall_ps = now_ps();
      fabric_clk = 1'b0;
    end
  end

  // A bench change that lands on a clock edge would race the device, so it moves by 1 ps.
  task automatic clear_of_edges();
    longint now;
    now = now_ps();
    while (now == core_rise_ps || now == core_next_ps || now == core_fall_ps ||
           now == fabric_rise_ps || now == fabric_next_ps || now == fabric_fall_ps) begin
      #0.001;
      now = now_ps();
    end
  endtask

  // RESETS
  // A reset pin clears in_ready at once, so the value that the last fabric edge registered is
  // checked before the pin falls rather than at the next edge.
  task automatic rise_checked_at_fall();
    if (armed) check_rise(in_ready, fabric_rise_ps);
    rise_expected = RISE_NONE;
  endtask

  // The fall time is set ahead of the pin, so a check woken by the pin sees it.
  task automatic core_reset_falls();
    rise_checked_at_fall();
    core_reset_fall_ps = now_ps();
    core_rst_n = 1'b0;
    rise_pending = 1'b0;
    core_edges_in_reset = 0;
    epoch++;
    if (pixel_index > 0) begin
      $display("frame %0d cut by core reset after %0d pixels", frame_index, pixel_index);
      frames_cut++;
      frame_index++;
      pixel_index = 0;
    end
  endtask

  // The rise of in_ready is timed from the later release, once both pins are high.
  task automatic start_rise_check();
    if (!core_rst_n || !fabric_rst_n) return;
    release_name = core_release_ps == fabric_release_ps ? "both resets" :
                   core_release_ps > fabric_release_ps ? "core_rst_n" : "fabric_rst_n";
    release_ps = now_ps();
    rise_pending = 1'b1;
    ready_ps = -1;
    ready_tied = 1'b0;
    fabric_edges_since_release = 0;
    fabric_edges_since_ready = 0;
  endtask

  task automatic core_released();
    core_rst_n = 1'b1;
    core_release_ps = now_ps();
    core_edges_since_core_release = 0;
    start_rise_check();
  endtask

  task automatic fabric_released();
    fabric_rst_n = 1'b1;
    core_edges_since_fabric_release = 0;
    fabric_edges_since_fabric_release = 0;
    fabric_release_ps = now_ps();
    start_rise_check();
  endtask

  task automatic fabric_reset_falls(input bit stream);
    rise_checked_at_fall();
    fabric_reset_fall_ps = now_ps();
    fabric_rst_n = 1'b0;
    rise_pending = 1'b0;
    host_streams = stream;
    if (!stream) in_valid = 1'b0;
    host_abort = 1'b1;
  endtask

  // Each pin falls after its own lag and stays low for its own length.
  task automatic reset_pulse(input longint core_ps, input longint fabric_ps, input bit stream,
                             input longint core_lag_ps, input longint fabric_lag_ps);
    fork
      begin
        if (fabric_ps > 0) begin
          if (fabric_lag_ps > 0) begin
            #(fabric_lag_ps / 1000.0);
            clear_of_edges();
          end
          fabric_reset_falls(stream);
          #(fabric_ps / 1000.0);
          clear_of_edges();
          fabric_released();
        end
      end
      begin
        if (core_ps > 0) begin
          if (core_lag_ps > 0) begin
            #(core_lag_ps / 1000.0);
            clear_of_edges();
          end
          core_reset_falls();
          #(core_ps / 1000.0);
          clear_of_edges();
          core_released();
        end
      end
    join
  endtask

  // A nonzero repeat gap asserts the same resets again that many ns after the later release.
  task automatic apply_reset(input longint reference_ps, input longint delay_ps, input longint core_ps,
                             input longint fabric_ps, input logic [3:0] lag, input logic [7:0] flags);
    longint target;
    string swept;
    int repeat_ns;
    longint core_lag_ps;
    longint fabric_lag_ps;
    core_lag_ps = lag[3] ? longint'(lag[2:0]) * 2000 : 0;
    fabric_lag_ps = lag[3] ? 0 : longint'(lag[2:0]) * 2000;
    target = reference_ps + delay_ps;
    if (target > now_ps()) #((target - now_ps()) / 1000.0);
    clear_of_edges();
    mark_complete = mark_taken;
    swept = "";
    if (mark_offered) swept = mark_complete ? ", swept word taken" : ", swept word not taken";
    $display("reset at %0.3f us: core %0d ps, fabric %0d ps, %0d ps after its reference%s",
             real'(now_ps()) / 1e6, core_ps, fabric_ps, now_ps() - reference_ps, swept);
    if (core_lag_ps > 0) $display("core_rst_n falls %0d ps after fabric_rst_n", core_lag_ps);
    if (fabric_lag_ps > 0) $display("fabric_rst_n falls %0d ps after core_rst_n", fabric_lag_ps);
    mark_offered = 1'b0;
    reset_pulse(core_ps, fabric_ps, flags[RESET_STREAM], core_lag_ps, fabric_lag_ps);
    repeat_ns = flags[7:1];
    if (repeat_ns > 0) begin
      #(repeat_ns);
      clear_of_edges();
      $display("reset again at %0.3f us, %0d ps after the release", real'(now_ps()) / 1e6,
               now_ps() - (core_release_ps > fabric_release_ps ? core_release_ps : fabric_release_ps));
      reset_pulse(core_ps, fabric_ps, flags[RESET_STREAM], core_lag_ps, fabric_lag_ps);
    end
    last_progress_ps = now_ps();
    resets_active--;
  endtask

  // INGRESS DRIVER
  int gap_percent = 0;
  bit in_packet = 1'b0;
  bit skipping = 1'b0;

  task automatic offer(input logic [63:0] data, input logic [7:0] flags, output bit taken);
    taken = 1'b0;
    while (!fabric_rst_n) @(posedge fabric_rst_n);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      clear_of_edges();
      in_valid = 1'b0;
      repeat ($urandom_range(3, 1)) @(posedge fabric_clk);
      while (!fabric_rst_n) @(posedge fabric_rst_n);
    end
    if (host_abort) return;
    clear_of_edges();
    if (flags[WORD_MARK]) begin
      mark_taken = 1'b0;
      mark_offered = 1'b1;
    end
    in_data = data;
    in_last = flags[WORD_LAST];
    in_valid = 1'b1;
    forever begin
      @(posedge fabric_clk);
      if (fabric_transfer) begin
        taken = 1'b1;
        words_taken++;
        last_accept_ps = fabric_rise_ps;
        last_progress_ps = fabric_rise_ps;
        if (flags[WORD_MARK]) mark_taken = 1'b1;
        if (flags[WORD_MEASURE]) measure_accept_cycle = core_cycle;
        if (rate_taken < rate_words) count_rate();
        break;
      end
      if (host_abort && (fabric_rst_n || !host_streams)) break;
    end
    #0.001;
    in_valid = 1'b0;
  endtask

  task automatic count_rate();
    if (rate_taken == 0) rate_first_cycle = fabric_cycle;
    rate_taken++;
    if (rate_taken == rate_words) begin
      if (fabric_cycle - rate_first_cycle + 1 > rate_limit) begin
        fail($sformatf("%0d words of a tile took %0d fabric cycles, at most %0d allowed", rate_words,
                       fabric_cycle - rate_first_cycle + 1, rate_limit));
      end
      $display("%0d words taken in %0d fabric cycles", rate_words, fabric_cycle - rate_first_cycle + 1);
    end
  endtask

  task automatic word_command(input logic [63:0] data, input logic [7:0] flags);
    bit taken;
    if (host_abort) begin
      host_abort = 1'b0;
      skipping = in_packet;
      in_packet = 1'b0;
    end
    if (skipping) begin
      skipping = !flags[WORD_LAST];
      return;
    end
    offer(data, flags, taken);
    if (taken) begin
      in_packet = !flags[WORD_LAST];
    end else begin
      // a fabric reset took the host down while it offered this word
      host_abort = 1'b0;
      skipping = !flags[WORD_LAST];
      in_packet = 1'b0;
    end
  endtask

  function automatic longint frame_position();
    return longint'(frame_index) * 65536 + pixel_index;
  endfunction

  task automatic run_commands();
    int index;
    logic [7:0] op;
    logic [7:0] arg;
    logic [63:0] data;
    bit previous_was_word;
    longint reference_ps;

    index = 1;
    previous_was_word = 1'b0;
    forever begin
      {op, arg, data} = commands[index];
      index++;
      case (op)
        OP_END: break;
        OP_WORD: word_command(data, arg);
        OP_GAP: begin
          clear_of_edges();
          in_valid = 1'b0;
          repeat (data[31:0]) @(posedge fabric_clk);
        end
        OP_WAIT: begin
          while (frame_position() < longint'(data[31:0]) * 65536 + data[63:32]) @(posedge core_clk);
          last_progress_ps = now_ps();
        end
        OP_RESET: begin
          // delays count from the last word taken when the reset follows a word, else from now
          reference_ps = previous_was_word ? last_accept_ps : now_ps();
          resets_active++;
          fork
            automatic longint from_ps = reference_ps;
            automatic longint delay_ps = longint'(data[19:0]);
            automatic longint core_ps = longint'(data[39:20]);
            automatic longint fabric_ps = longint'(data[59:40]);
            automatic logic [3:0] lag = data[63:60];
            automatic logic [7:0] flags = arg;
            apply_reset(from_ps, delay_ps, core_ps, fabric_ps, lag, flags);
          join_none
        end
        OP_HOLD: wait (resets_active == 0);
        OP_GAPS: gap_percent = arg;
        OP_TIMEOUT: timeout_ps = longint'(data) * 1000;
        OP_RATE: begin
          rate_words = data[31:0];
          rate_limit = data[63:32];
          rate_taken = 0;
        end
        OP_STALL: begin
          if (frame_index > int'(data[31:0])) fail($sformatf("stream hold check void: frame %0d already drained", data[31:0]));
          stall_open = 1'b1;
          stall_frame = data[31:0];
          stall_words = data[63:32];
          stall_start_words = words_taken;
        end
        default: fail($sformatf("unknown command %02h at entry %0d", op, index - 1));
      endcase
      previous_was_word = (op == OP_WORD);
    end
  endtask

  // PIXEL MONITOR
  function automatic string describe(input logic [31:0] word);
    return $sformatf("%08h (sof %0d hit %0d shadow %0d left %0d limit %0d notile %0d intensity %0d range %0d)",
                     word, word[31], word[30], word[29], word[28], word[27], word[26], word[25:16], word[15:0]);
  endfunction

  function automatic bit frame_ends_list(input int index);
    return index >= FRAME_DEPTH || frame_table[index][120 + FRAME_END];
  endfunction

  task automatic skip_frames();
    // empty frames and frames lost to a core reset give no pixels
    while (!frame_ends_list(frame_index) &&
           (frame_table[frame_index][95:64] == 0 || int'(frame_table[frame_index][119:112]) < epoch)) begin
      frame_index++;
    end
  endtask

  task automatic check_pixel(input logic [31:0] word);
    logic [127:0] record;
    logic [31:0] expected_a;
    logic [31:0] expected_b;
    int width;
    int count;

    skip_frames();
    if (frame_ends_list(frame_index)) fail($sformatf("pixel %s after the last expected frame", describe(word)));
    record = frame_table[frame_index];
    width = record[111:104];
    count = record[95:64];
    if (pixel_index == 0) begin
      match_a = !record[120 + FRAME_ALT] || mark_complete;
      match_b = record[120 + FRAME_ALT];
      frame_first_cycle[frame_index] = core_cycle;
    end
    expected_a = pixels[record[31:0] + pixel_index];
    expected_b = pixels[record[63:32] + pixel_index];
    if (word[31] != (pixel_index == 0)) begin
      fail($sformatf("frame %0d pixel %0d: sof is %0d", frame_index, pixel_index, word[31]));
    end
    match_a = match_a && word == expected_a;
    match_b = match_b && word == expected_b;
    if (!match_a && !match_b) begin
      if (record[120 + FRAME_ALT]) begin
        fail($sformatf("frame %0d pixel %0d (x %0d, y %0d): got %s, expected %s with the swept packet%s, or %s without",
                       frame_index, pixel_index, pixel_index % width, pixel_index / width, describe(word),
                       describe(expected_a), mark_complete ? "" : " (not allowed, its last word was cut)",
                       describe(expected_b)));
      end
      fail($sformatf("frame %0d pixel %0d (x %0d, y %0d): got %s, expected %s", frame_index, pixel_index,
                     pixel_index % width, pixel_index / width, describe(word), describe(expected_a)));
    end
    pixels_checked++;
    pixel_index++;
    last_progress_ps = now_ps();
    last_pixel_cycle = core_cycle;
    if (pixel_index == count) frame_complete(record);
  endtask

  task automatic frame_complete(input logic [127:0] record);
    longint cycles;
    longint first;
    int previous;
    string outcome;

    frame_last_cycle[frame_index] = core_cycle;
    frame_last_ps[frame_index] = core_rise_ps;
    if (record[120 + FRAME_ALT]) begin
      if (match_a) alternative_a++;
      else alternative_b++;
    end
    outcome = "";
    if (record[120 + FRAME_ALT]) outcome = match_a ? ", swept packet landed" : ", swept packet lost";
    $display("frame %0d done: %0d pixels, core cycles %0d to %0d%s", frame_index, record[95:64],
             frame_first_cycle[frame_index], core_cycle, outcome);
    if (stall_open && stall_frame == frame_index) begin
      stall_open = 1'b0;
      if (words_taken - stall_start_words > stall_words) begin
        fail($sformatf("%0d words taken behind a waiting frame start while frame %0d drained, at most %0d allowed",
                       words_taken - stall_start_words, frame_index, stall_words));
      end
      $display("stream held: %0d words taken behind the frame start while frame %0d drained",
               words_taken - stall_start_words, frame_index);
    end
    if (record[120 + FRAME_MEASURE]) begin
      previous = frame_index - 1;
      while (previous > 0 && frame_table[previous][95:64] == 0) previous--;
      first = frame_last_cycle[previous] + 1;
      if (measure_accept_cycle < 0 || measure_accept_cycle > frame_last_cycle[previous]) begin
        $display("note: the measured frame's start packet arrived at core cycle %0d, after the previous frame drained",
                 measure_accept_cycle);
        if (measure_accept_cycle > first) first = measure_accept_cycle;
      end
      cycles = core_cycle - first + 1;
      $display("FIGURE cycles_per_pixel %0.3f", real'(cycles) / real'(record[95:64]));
      $display("FIGURE march_lanes %0d", puffin_pkg::MARCH_LANES);
      $display("FIGURE workload_start_ns %0.1f", real'(frame_last_ps[previous]) / 1000.0);
      $display("FIGURE workload_end_ns %0.1f", real'(core_rise_ps) / 1000.0);
    end
    frames_done++;
    frame_index++;
    pixel_index = 0;
  endtask

  logic [31:0] held_data = '0;
  bit held_known = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) core_edges_in_reset = 0;
    else core_edges_in_reset++;
    if (core_rst_n && core_edges_since_core_release < EDGE_COUNT_LIMIT) core_edges_since_core_release++;
    if (fabric_rst_n && core_edges_since_fabric_release < EDGE_COUNT_LIMIT) core_edges_since_fabric_release++;
    if (rise_pending && ready_ps < 0 && core_edges_since_core_release >= ready_after_core_release &&
        core_edges_since_fabric_release >= ready_after_fabric_release) begin
      ready_ps = core_rise_ps;
      ready_tied = fabric_rise_ps == core_rise_ps;
      ready_core_edges = core_edges_since_core_release < core_edges_since_fabric_release ?
                         core_edges_since_core_release : core_edges_since_fabric_release;
    end
    if (armed) begin
      if (!core_rst_n && core_edges_in_reset > 0 && core_sample_valid) begin
        fail("pix_valid high while core_rst_n is asserted");
      end
      if (core_sample_valid) begin
        check_pixel(core_sample_data);
      end else if (held_known && core_rst_n && core_sample_data != held_data) begin
        fail($sformatf("pix_data changed from %08h to %08h with pix_valid low", held_data, core_sample_data));
      end
      held_data = core_sample_data;
      held_known = core_rst_n;
    end
  end

  // PROTOCOL CHECKS
  // in_ready is undefined until the first fabric edge after power-up, so the reset rule holds from the second.
  always @(posedge fabric_clk) begin
    string asserted;
    if ((armed || fabric_cycle > 1) && fabric_sample_ready && !(fabric_sample_core_rst_n && fabric_sample_fabric_rst_n)) begin
      asserted = "both resets";
      if (fabric_sample_core_rst_n) asserted = "fabric_rst_n";
      if (fabric_sample_fabric_rst_n) asserted = "core_rst_n";
      if (fabric_transfer) fail($sformatf("word taken on fabric edge %0d with %s asserted", fabric_cycle, asserted));
      fail($sformatf("in_ready high on fabric edge %0d with %s asserted", fabric_cycle, asserted));
    end
    if (armed) check_rise(fabric_sample_ready, fabric_rise_ps - 2 * FABRIC_HALF_PS);
    if (fabric_rst_n && fabric_edges_since_fabric_release < EDGE_COUNT_LIMIT) fabric_edges_since_fabric_release++;
    rise_expected = RISE_NONE;
    if (rise_pending) begin
      fabric_edges_since_release++;
      if (ready_ps == fabric_rise_ps) ready_tied = 1'b1;
      else if (ready_ps >= 0) fabric_edges_since_ready++;
      rise_expected = RISE_LOW;
      if (ready_ps >= 0 && fabric_edges_since_fabric_release >= rise_after_fabric_release) begin
        // A fabric edge in the time step of the ready edge may or may not see the ready flag.
        if (fabric_edges_since_ready >= rise_after_ready) rise_expected = RISE_HIGH;
        else if (ready_tied && fabric_edges_since_ready + 1 >= rise_after_ready) rise_expected = RISE_EITHER;
      end
    end
  end

  // The value is the one that the previous fabric edge (at edge_ps) registered, so it answers that
  // edge's expectation.
  task automatic check_rise(input logic ready, input longint edge_ps);
    longint rise_ps;
    int edges;
    if (rise_expected == RISE_NONE) return;
    edges = fabric_edges_since_release;
    if (!ready) begin
      if (rise_expected == RISE_HIGH) begin
        fail($sformatf("in_ready still low on fabric edge %0d after the release of %s, ready edge at core edge %0d",
                       edges, release_name, ready_core_edges));
      end
      return;
    end
    if (rise_expected == RISE_LOW) begin
      fail($sformatf("in_ready rose on fabric edge %0d after the release of %s, %s", edges, release_name,
                     ready_ps < 0 ? "before the ready edge" : $sformatf("%0d fabric edges after the ready edge", fabric_edges_since_ready)));
    end
    rise_ps = edge_ps - release_ps;
    $display("in_ready rose on fabric edge %0d (%0.3f ns) after the release of %s, %0d after the ready edge at core edge %0d",
             edges, real'(rise_ps) / 1000.0, release_name, fabric_edges_since_ready, ready_core_edges);
    if (rises_checked == 0 || edges < rise_edges_min) rise_edges_min = edges;
    if (rises_checked == 0 || edges > rise_edges_max) rise_edges_max = edges;
    if (rises_checked == 0 || rise_ps < rise_ps_min) rise_ps_min = rise_ps;
    if (rises_checked == 0 || rise_ps > rise_ps_max) rise_ps_max = rise_ps;
    rises_checked++;
    rise_pending = 1'b0;
  endtask

  // Away from a fabric edge in_ready may only fall, at the instant a reset pin falls.
  always @(in_ready) begin
    if (armed && now_ps() != fabric_rise_ps) begin
      if (in_ready) fail("in_ready rose away from a fabric_clk edge");
      if (now_ps() != core_reset_fall_ps && now_ps() != fabric_reset_fall_ps) begin
        fail("in_ready fell away from a fabric_clk edge and from the fall of a reset pin");
      end
    end
  end

  always @(pix_valid or pix_data) begin
    if (armed && now_ps() != core_rise_ps && now_ps() != core_reset_fall_ps) begin
      fail($sformatf("pixel port changed (valid %0d, data %08h) away from a core_clk edge", pix_valid, pix_data));
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #10000;
      if (now_ps() > timeout_ps) fail($sformatf("time-out after %0d us", timeout_ps / 1_000_000));
      if (now_ps() - last_progress_ps > STALL_LIMIT_PS) begin
        fail($sformatf("no word taken and no pixel for %0d us (frame %0d pixel %0d, %0d words taken)",
                       STALL_LIMIT_PS / 1_000_000, frame_index, pixel_index, words_taken));
      end
    end
  end

  // MAIN SEQUENCE
  initial begin
    string path;
    logic [7:0] op;
    logic [7:0] arg;
    logic [63:0] data;
    longint clock_delay_ps;
    longint first_reset_ps;

    void'($value$plusargs("test=%s", test_name));
    // In test mode each reset follows its pin, so the function runs without the synchronizers.
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      ready_after_core_release = 1;
      ready_after_fabric_release = 1;
      rise_after_fabric_release = 3;
    end
    path = {"tests/cases/", test_name, "_commands.hex"};
    $readmemh(path, commands);
    path = {"tests/cases/", test_name, "_frames.hex"};
    $readmemh(path, frame_table);
    path = {"tests/cases/", test_name, "_pixels.hex"};
    $readmemh(path, pixels);
    while (!frame_ends_list(frame_count)) frame_count++;

    {op, arg, data} = commands[0];
    if (op != OP_SETUP) fail($sformatf("no case data for test %s", test_name));
    clock_delay_ps = longint'(data[31:0]);
    first_reset_ps = longint'(data[63:32]);
    $display("test %s: %0d frames, core period %0d ps, fabric period %0d ps, test_mode %0d", test_name,
             frame_count, core_period_ps, 2 * FABRIC_HALF_PS, test_mode);

    // Both resets are asserted with the clocks stopped and held for first_reset_ps once they run.
    #0.001;
    core_reset_fall_ps = now_ps();
    fabric_reset_fall_ps = now_ps();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(clock_delay_ps / 1000.0);
    clocks_on = 1'b1;
    #(first_reset_ps / 1000.0);
    clear_of_edges();
    if (core_edges_in_reset < 3) fail("first reset saw fewer than three core edges");
    armed = 1'b1;
    core_released();
    fabric_released();
    last_progress_ps = now_ps();

    run_commands();

    forever begin
      skip_frames();
      if (frame_index >= frame_count) break;
      @(posedge core_clk);
    end
    repeat (400) @(posedge core_clk);
    if (stall_open) fail("stream hold check never closed");
    if (rise_pending || rises_checked == 0) fail("the rise of in_ready after the last release was not checked");
    $display("test %s: %0d frames checked, %0d cut by core resets, %0d pixels, %0d words taken",
             test_name, frames_done, frames_cut, pixels_checked, words_taken);
    if (alternative_a + alternative_b > 0) begin
      $display("swept packets: %0d landed, %0d lost in the reset", alternative_a, alternative_b);
    end
    $display("in_ready rose after %0d releases, on fabric edges %0d to %0d (%0.3f to %0.3f ns) after the later release",
             rises_checked, rise_edges_min, rise_edges_max, real'(rise_ps_min) / 1000.0, real'(rise_ps_max) / 1000.0);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
