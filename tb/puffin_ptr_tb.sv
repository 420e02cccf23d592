`timescale 1ns/1ps

module puffin_ptr_tb;

  localparam int COMMAND_DEPTH = 65536;
  localparam int PIXEL_DEPTH = 16384;
  localparam int FRAME_DEPTH = 256;
  localparam longint FABRIC_HALF_PS = 6250;
  localparam longint FABRIC_PERIOD_PS = 2 * FABRIC_HALF_PS;
  localparam longint FABRIC_PHASE_PS = 1700;    // fabric edges start 1.7 ns after the core clock
  localparam longint EARLY_SAMPLE_PS = 5000;    // the output budget of in_ready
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
  localparam logic [7:0] OP_EARLY_HOST = 8'h0b;

  localparam int RESET_STREAM = 0;      // host streams on through a fabric reset

  localparam int WORD_LAST = 0;
  localparam int WORD_MARK = 1;
  localparam int WORD_MEASURE = 2;
  localparam int FRAME_ALT = 0;
  localparam int FRAME_MEASURE = 1;
  localparam int FRAME_END = 7;

  localparam int READY_FREE = 0;
  localparam int READY_LOW = 1;
  localparam int READY_EITHER = 2;
  localparam int READY_HIGH = 3;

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
  longint core_first_ps = 0;           // first rising edge of each clock
  longint fabric_first_ps = 0;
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
  logic fabric_early_ready = 1'b0;     // EARLY_SAMPLE_PS before the edge, where a host may sample it
  logic fabric_early_transfer = 1'b0;
  longint early_samples = 0;

  // resets
  int resets_active = 0;
  int close_edges = 3;                 // fabric edges from a pin's fall to the close edge, test mode 1
  longint core_reset_fall_ps = -1;
  longint fabric_reset_fall_ps = -1;
  longint core_close_ps = -1;
  longint fabric_close_ps = -1;
  longint core_reset_edge_ps = -1;     // core edge after which the core is in reset
  bit core_cut_pending = 1'b0;
  bit core_held = 1'b0;                // from the core's reset edge to the release of core_rst_n
  bit port_closed = 1'b0;              // from a close edge until in_ready rises
  longint close_cycle = 0;
  string closed_by = "";
  bit host_abort = 1'b0;
  bit host_streams = 1'b0;             // the host goes on offering words through a fabric reset
  bit host_early = 1'b0;               // the host counts a word taken from fabric_early_ready
  bit mark_taken = 1'b0;
  bit mark_offered = 1'b0;
  bit mark_pending = 1'b0;             // a swept word was offered when the reset fell
  bit mark_judged = 1'b0;              // judged on the edge after the close edge
  bit mark_complete = 1'b1;
  longint last_accept_ps = 0;
  longint words_taken = 0;
  longint measure_accept_cycle = -1;

  // in_ready after a release
  int ready_after_core_take = 5;       // core edges, test mode 1
  int ready_after_fabric_take = 3;     // core edges, test mode 1
  int rise_after_ready = 3;            // fabric edges after the ready edge
  int rise_after_fabric_take = 3;      // fabric edges
  int ready_expected = READY_FREE;     // for the value that the last fabric edge registered
  bit rise_pending = 1'b0;
  longint core_release_ps = 0;
  longint fabric_release_ps = 0;
  longint core_take_ps = 0;
  longint fabric_take_ps = 0;
  longint release_ps = 0;
  longint ready_early_ps = 0;
  longint ready_late_ps = 0;
  longint rise_early_ps = 0;
  longint rise_late_ps = 0;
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
      #((FABRIC_HALF_PS - EARLY_SAMPLE_PS) / 1000.0);
      fabric_early_ready = in_ready;
      #(EARLY_SAMPLE_PS / 1000.0);
      fabric_transfer = in_valid && in_ready;
      fabric_early_transfer = in_valid && fabric_early_ready;
      fabric_sample_ready = in_ready;
      fabric_cycle++;
      fabric_rise_ps = now_ps();
      fabric_next_ps = fabric_rise_ps + FABRIC_HALF_PS;
      fabric_clk = 1'b1;
      #(FABRIC_HALF_PS / 1000.0);
      fabric_fall_ps = now_ps();
      fabric_clk = 1'b0;
    end
  end

  // The n-th rising edge after a time, counting an edge at that time only with tie set. Both
  // clocks are periodic from their first edge, so every edge of a reset sequence is known ahead.
  function automatic longint edge_after(input longint first_ps, input longint period_ps, input longint time_ps,
                                        input int n, input bit tie);
    longint index;
    index = 0;
    if (time_ps >= first_ps) begin
      index = (time_ps - first_ps) / period_ps;
      if (!tie || (time_ps - first_ps) % period_ps != 0) index++;
    end
    return first_ps + (index + n - 1) * period_ps;
  endfunction

  function automatic longint fabric_edge_after(input longint time_ps, input int n, input bit tie);
    return edge_after(fabric_first_ps, FABRIC_PERIOD_PS, time_ps, n, tie);
  endfunction

  function automatic longint core_edge_after(input longint time_ps, input int n, input bit tie);
    return edge_after(core_first_ps, core_period_ps, time_ps, n, tie);
  endfunction

  function automatic longint later(input longint one, input longint two);
    return one > two ? one : two;
  endfunction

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
  // A frame in progress is cut, and the epoch moves on, at the core's reset edge: until then its
  // pixels keep leaving.
  task automatic core_enters_reset();
    core_held = 1'b1;
    if (!core_cut_pending) return;
    core_cut_pending = 1'b0;
    epoch++;
    if (pixel_index > 0) begin
      $display("frame %0d cut by core reset after %0d pixels", frame_index, pixel_index);
      frames_cut++;
      frame_index++;
      pixel_index = 0;
    end
  endtask

  // In function mode the core is in reset from the second core edge after the close edge of
  // core_rst_n. A core edge in the time step of the close edge may or may not count, and the
  // later edge is taken, so the pixel port is checked from the edge after it.
  task automatic core_reset_falls();
    core_reset_fall_ps = now_ps();
    core_rst_n = 1'b0;
    core_close_ps = fabric_edge_after(core_reset_fall_ps, close_edges, 1'b0);
    core_cut_pending = 1'b1;
    if (test_mode) begin
      core_enters_reset();
    end else begin
      core_reset_edge_ps = core_edge_after(core_close_ps, 2, 1'b0);
    end
  endtask

  // The rise of in_ready is predicted from the take edges, once both pins are high. Where an edge
  // of the other clock shares a time step with a take or ready edge it may or may not count, so the
  // rise may come on any fabric edge from the earliest to the latest reading.
  task automatic start_rise_check();
    longint floor_ps;
    if (!core_rst_n || !fabric_rst_n) return;
    release_name = core_release_ps == fabric_release_ps ? "both resets" :
                   core_release_ps > fabric_release_ps ? "core_rst_n" : "fabric_rst_n";
    release_ps = now_ps();
    ready_early_ps = later(core_edge_after(core_take_ps, ready_after_core_take, 1'b1),
                           core_edge_after(fabric_take_ps, ready_after_fabric_take, 1'b1));
    ready_late_ps = later(core_edge_after(core_take_ps, ready_after_core_take, 1'b0),
                          core_edge_after(fabric_take_ps, ready_after_fabric_take, 1'b0));
    floor_ps = fabric_edge_after(fabric_take_ps, rise_after_fabric_take, 1'b0);
    rise_early_ps = later(fabric_edge_after(ready_early_ps, rise_after_ready, 1'b1), floor_ps);
    rise_late_ps = later(fabric_edge_after(ready_late_ps, rise_after_ready, 1'b0), floor_ps);
    rise_pending = 1'b1;
  endtask

  // In function mode a release is taken on the third fabric edge after it, in test mode at once.
  task automatic core_released();
    if (core_cut_pending) fail("core_rst_n released before the core's reset edge");
    core_rst_n = 1'b1;
    core_release_ps = now_ps();
    core_take_ps = test_mode ? core_release_ps : fabric_edge_after(core_release_ps, 3, 1'b0);
    core_held = 1'b0;
    start_rise_check();
  endtask

  task automatic fabric_released();
    fabric_rst_n = 1'b1;
    fabric_release_ps = now_ps();
    fabric_take_ps = test_mode ? fabric_release_ps : fabric_edge_after(fabric_release_ps, 3, 1'b0);
    start_rise_check();
  endtask

  task automatic fabric_reset_falls(input bit stream);
    fabric_reset_fall_ps = now_ps();
    fabric_rst_n = 1'b0;
    fabric_close_ps = fabric_edge_after(fabric_reset_fall_ps, close_edges, 1'b0);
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

  // A nonzero repeat gap asserts the same resets again that many ns after the later release. In
  // test mode the port closes on the first fabric edge after the fall instead of the third, so a
  // reset that follows a word falls two fabric periods later there: at the full rate its close
  // edge then takes the same word in both modes.
  task automatic apply_reset(input longint reference_ps, input longint delay_ps, input longint core_ps,
                             input longint fabric_ps, input logic [3:0] lag, input logic [7:0] flags,
                             input bit after_word);
    longint target;
    int repeat_ns;
    longint core_lag_ps;
    longint fabric_lag_ps;
    core_lag_ps = lag[3] ? longint'(lag[2:0]) * 2000 : 0;
    fabric_lag_ps = lag[3] ? 0 : longint'(lag[2:0]) * 2000;
    target = reference_ps + delay_ps;
    if (test_mode && after_word) target += 2 * FABRIC_PERIOD_PS;
    if (target > now_ps()) #((target - now_ps()) / 1000.0);
    clear_of_edges();
    mark_pending = mark_offered;
    mark_offered = 1'b0;
    $display("reset at %0.3f us: core %0d ps, fabric %0d ps, %0d ps after its reference",
             real'(now_ps()) / 1e6, core_ps, fabric_ps, now_ps() - reference_ps);
    if (core_lag_ps > 0) $display("core_rst_n falls %0d ps after fabric_rst_n", core_lag_ps);
    if (fabric_lag_ps > 0) $display("fabric_rst_n falls %0d ps after core_rst_n", fabric_lag_ps);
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

  // A host that streams through a fabric reset offers its next word at once, and gives up a packet
  // only at a word that the port does not take before the release.
  task automatic offer(input logic [63:0] data, input logic [7:0] flags, output bit taken);
    taken = 1'b0;
    if (!(host_abort && host_streams)) begin
      while (!fabric_rst_n) @(posedge fabric_rst_n);
    end
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      clear_of_edges();
      in_valid = 1'b0;
      repeat ($urandom_range(3, 1)) @(posedge fabric_clk);
      while (!fabric_rst_n) @(posedge fabric_rst_n);
    end
    if (host_abort && !host_streams) return;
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
      if (host_early ? fabric_early_transfer : fabric_transfer) begin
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
    if (host_abort && !host_streams) begin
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
            automatic bit after_word = previous_was_word;
            apply_reset(from_ps, delay_ps, core_ps, fabric_ps, lag, flags, after_word);
          join_none
        end
        OP_HOLD: wait (resets_active == 0);
        OP_EARLY_HOST: host_early = arg[0];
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
    if (armed) begin
      if (core_held && core_sample_valid) fail("pix_valid high after the core's reset edge");
      if (core_sample_valid) begin
        check_pixel(core_sample_data);
      end else if (held_known && !core_held && core_sample_data != held_data) begin
        fail($sformatf("pix_data changed from %08h to %08h with pix_valid low", held_data, core_sample_data));
      end
      held_data = core_sample_data;
    end
    if (core_rise_ps == core_reset_edge_ps) core_enters_reset();
    if (armed) held_known = !core_held;
  end

  // PROTOCOL CHECKS
  function automatic int fabric_edge_number(input longint edge_ps, input longint event_ps);
    return int'((edge_ps - fabric_edge_after(event_ps, 1, 1'b0)) / FABRIC_PERIOD_PS) + 1;
  endfunction

  // Each edge sees the value that the previous edge registered, so it answers that edge's
  // expectation. Then the expectation for the value that this edge registers is set.
  always @(posedge fabric_clk) begin
    if (fabric_early_ready != fabric_sample_ready) begin
      fail($sformatf("in_ready was %0d %0.1f ns before fabric edge %0d and %0d at the edge", fabric_early_ready,
                     real'(EARLY_SAMPLE_PS) / 1000.0, fabric_cycle, fabric_sample_ready));
    end
    early_samples++;
    check_ready();

    // A swept word counts as taken if the port took it before the reset's close edge.
    if (mark_judged) begin
      mark_judged = 1'b0;
      mark_complete = mark_taken;
      if (mark_complete) $display("swept word taken");
      else $display("swept word not taken");
    end

    if (fabric_rise_ps == core_close_ps || fabric_rise_ps == fabric_close_ps) begin
      if (!port_closed) begin
        closed_by = fabric_rise_ps != fabric_close_ps ? "core_rst_n" :
                    fabric_rise_ps != core_close_ps ? "fabric_rst_n" : "both resets";
        close_cycle = fabric_cycle;
      end
      port_closed = 1'b1;
      rise_pending = 1'b0;
      mark_judged = mark_pending;
      mark_pending = 1'b0;
    end

    ready_expected = READY_FREE;
    if (rise_pending) begin
      if (fabric_rise_ps < rise_early_ps) ready_expected = READY_LOW;
      else if (fabric_rise_ps < rise_late_ps) ready_expected = READY_EITHER;
      else ready_expected = READY_HIGH;
    end else if (port_closed) begin
      ready_expected = READY_LOW;
    end
  end

  // From the close edge in_ready is low until the rise rule lets it rise, and it rises on the edge
  // that the rule gives.
  task automatic check_ready();
    longint edge_ps;
    longint rise_ps;
    int edges;
    string place;
    if (ready_expected == READY_FREE) return;
    edge_ps = fabric_rise_ps - FABRIC_PERIOD_PS;
    if (!fabric_sample_ready) begin
      if (ready_expected == READY_HIGH) begin
        fail($sformatf("in_ready still low on fabric edge %0d after the release of %s, the edge that the rise rule gives",
                       fabric_edge_number(edge_ps, release_ps), release_name));
      end
      return;
    end
    if (ready_expected == READY_LOW) begin
      if (rise_pending) begin
        fail($sformatf("in_ready rose on fabric edge %0d after the release of %s, before edge %0d that the rise rule gives",
                       fabric_edge_number(edge_ps, release_ps), release_name,
                       fabric_edge_number(rise_early_ps, release_ps)));
      end
      if (fabric_transfer) begin
        fail($sformatf("word taken on fabric edge %0d, after the close edge of %s (edge %0d)", fabric_cycle,
                       closed_by, close_cycle));
      end
      place = fabric_cycle - 1 == close_cycle ? "on" : "after";
      fail($sformatf("in_ready registered high on fabric edge %0d, %s the close edge of %s (edge %0d)",
                     fabric_cycle - 1, place, closed_by, close_cycle));
    end
    edges = fabric_edge_number(edge_ps, release_ps);
    rise_ps = edge_ps - release_ps;
    place = "";
    if (rise_early_ps != rise_late_ps) begin
      place = $sformatf(" (edge %0d to %0d allowed)", fabric_edge_number(rise_early_ps, release_ps),
                        fabric_edge_number(rise_late_ps, release_ps));
    end
    $display("in_ready rose on fabric edge %0d (%0.3f ns) after the release of %s, %0d after the ready edge%s",
             edges, real'(rise_ps) / 1000.0, release_name, fabric_edge_number(edge_ps, ready_late_ps), place);
    if (rises_checked == 0 || edges < rise_edges_min) rise_edges_min = edges;
    if (rises_checked == 0 || edges > rise_edges_max) rise_edges_max = edges;
    if (rises_checked == 0 || rise_ps < rise_ps_min) rise_ps_min = rise_ps;
    if (rises_checked == 0 || rise_ps > rise_ps_max) rise_ps_max = rise_ps;
    rises_checked++;
    rise_pending = 1'b0;
    port_closed = 1'b0;
  endtask

  // in_ready comes from a plain register, so it changes only on a rising fabric_clk edge.
  always @(in_ready) begin
    if (clocks_on && now_ps() != fabric_rise_ps) begin
      fail($sformatf("in_ready %s away from a fabric_clk edge", in_ready ? "rose" : "fell"));
    end
  end

  // Only in test mode does core_rst_n reach the pixel port between edges.
  always @(pix_valid or pix_data) begin
    if (armed && now_ps() != core_rise_ps && !(test_mode && now_ps() == core_reset_fall_ps)) begin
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
      close_edges = 1;
      ready_after_core_take = 1;
      ready_after_fabric_take = 1;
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

    // The design's own assertions hold from its first reset. Before the reset reaches each domain
    // its flops start from any value, so they are turned on at the first release.
    $assertoff;

    // Both resets are asserted with the clocks stopped and held for first_reset_ps once they run.
    #0.001;
    core_reset_fall_ps = now_ps();
    fabric_reset_fall_ps = now_ps();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(clock_delay_ps / 1000.0);
    core_first_ps = now_ps() + core_period_ps - core_high_ps;
    fabric_first_ps = now_ps() + FABRIC_PHASE_PS + FABRIC_HALF_PS;
    clocks_on = 1'b1;
    core_close_ps = fabric_edge_after(now_ps(), close_edges, 1'b0);
    fabric_close_ps = core_close_ps;
    if (test_mode) core_enters_reset();
    else core_reset_edge_ps = core_edge_after(core_close_ps, 2, 1'b0);
    #(first_reset_ps / 1000.0);
    clear_of_edges();
    if (!core_held) fail("the first reset ended before the core entered reset");
    $asserton;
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
    $display("in_ready sampled %0.1f ns before each of %0d fabric edges, equal to the value at the edge",
             real'(EARLY_SAMPLE_PS) / 1000.0, early_samples);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
