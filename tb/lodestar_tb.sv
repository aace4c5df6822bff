`timescale 1ns / 1ps

// Lodestar-MAP top-level testbench

`define BENCH_ERROR(message) begin $display message; bench_error(); end

module lodestar_tb;
  import lodestar_model::*;

  localparam int NCH_MAX = 64;
  localparam int SLOTS_MAX = NCH_MAX + 1;
  localparam int HISTORY = 1024;
  localparam int PENDING = 16;
  localparam int REQUESTS = 2048;
  localparam int OUTSTANDING_LIMIT = RESPONSE_QUEUE;

  // Line geometry, set once the chip's channel count is known
  int nch = 0;
  int slots;
  int container_length;
  int payload_length;
  int slot_words;
  int packets;
  // Receive frames start this many words before a transmit frame, so a frame's requests are all
  // in the chip before it starts the next transmit frame and their responses leave in it
  int rx_advance_words;

  function automatic void set_geometry(int channels);
    nch = channels;
    slots = channels + 1;
    container_length = container_words(channels);
    payload_length = payload_bytes(channels);
    slot_words = slots * container_length;
    packets = payload_length / 8 < CONFIG_PACKETS ? payload_length / 8 : CONFIG_PACKETS;
    rx_advance_words = (3 + 4 * RESPONSE_QUEUE) * slots + 100;
  endfunction

  // Pins
  logic core_clk = 0;
  logic trib_clk = 0;
  logic lrx_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic tms = 1;
  logic tdi = 0;
  logic [15:0] lrx_data = 0;
  logic lrx_sof = 0;
  logic [7:0] tin_data = 0;
  logic tin_sync = 0;
  logic tin_valid = 0;
  wire tdo;
  wire [7:0] tout_data;
  wire tout_sync;
  wire tout_valid;
  wire ltx_clk;
  wire ltx_sof;
  wire [15:0] ltx_data;

  lodestar dut (
    .core_clk(core_clk),
    .trib_clk(trib_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tout_data(tout_data),
    .tout_sync(tout_sync),
    .tout_valid(tout_valid),
    .lrx_clk(lrx_clk),
    .lrx_sof(lrx_sof),
    .lrx_data(lrx_data),
    .ltx_clk(ltx_clk),
    .ltx_sof(ltx_sof),
    .ltx_data(ltx_data),
    .tin_data(tin_data),
    .tin_sync(tin_sync),
    .tin_valid(tin_valid)
  );

  // Run names
  typedef enum int {
    WORKLOAD, FRAMING, FRAMING_LONG, OVERHEAD, PACKETS_RUN, CONFIG, RESET_CORE, RESET_LINE, RESET_TRIB,
    UNDERRUN, OVERFLOW, JTAG, MBIST
  } run_t;

  run_t run;
  string run_name;
  int error_total = 0;

  bit finished = 0;
  int error_limit = 20;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("%0d error(s), %0.3f us simulated", error_total, $realtime / 1000.0);
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void bench_error();
    if (finished)
      return;
    error_total++;
    if (error_total >= error_limit) begin
      $display("too many errors, stopping at %0.3f us", $realtime / 1000.0);
      finish_bench();
    end
  endfunction

  // Clocks
  real core_period = 8.573;
  real core_half = 8.573 / 2.0;
  real lrx_half = 12.860 / 2.0;
  real trib_half = 51.440 / 2.0;
  real tck_half = 40.0 / 2.0;
  bit core_running = 1;
  bit lrx_running = 1;
  bit tck_running = 0;

  function automatic real half_period(real period, real ppm);
    return period / (1.0 + ppm * 1.0e-6) / 2.0;
  endfunction

  initial begin : core_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += core_half;
      #(edge_time - $realtime);
      core_clk = core_running ? ~core_clk : 1'b0;
    end
  end

  initial begin : line_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += lrx_half;
      #(edge_time - $realtime);
      lrx_clk = lrx_running ? ~lrx_clk : 1'b0;
    end
  end

  initial begin : tributary_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += trib_half;
      #(edge_time - $realtime);
      trib_clk = ~trib_clk;
    end
  end

  initial begin : jtag_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += tck_half;
      #(edge_time - $realtime);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  // Channel plan
  logic [1:0] channel_mode [NCH_MAX];
  real client_ppm [NCH_MAX];
  bit source_on [NCH_MAX];
  bit source_burst [NCH_MAX];
  logic [31:0] source_step [NCH_MAX];
  logic [31:0] source_phase [NCH_MAX];
  client_source_t source [NCH_MAX];
  bit ever_enabled [NCH_MAX];
  int expect_off_from [NCH_MAX];

  function automatic logic [31:0] client_step(logic [1:0] mode, real ppm);
    real bytes_per_round;
    bytes_per_round = nominal_cn(mode) * (1.0 + ppm * 1.0e-6) * (slots * 2.0 * trib_half) / 125000.0;
    return 32'($rtoi(bytes_per_round * 4294967296.0 / 2.0) * 2);
  endfunction

  function automatic void source_format(int c, logic [1:0] mode);
    source[c] = client_start(mode, 32'h9E37_79B9 * (c + 1) + 32'(run));
    source_step[c] = client_step(mode, client_ppm[c]);
  endfunction

  // Offered bytes, {start, data}
  logic [8:0] offered [NCH_MAX][HISTORY];
  real offered_time [NCH_MAX][HISTORY];
  int offered_count [NCH_MAX];

  // Tributary ingress bus
  int in_slot = 0;
  bit tributary_quiet = 0;
  bit offer_first_cycle = 0;
  int sync_skip = 0;

  // An array element passed as inout comes back into the wrong element in the simulator we
  // use, so each source state goes through a local copy
  initial begin : tributary_source
    client_source_t state;
    logic [7:0] value;
    bit start;
    bit carry;
    int c;
    forever begin
      @(posedge trib_clk);
      #1;
      tin_sync = 0;
      tin_valid = 0;
      tin_data = 0;
      if (nch == 0) begin
        in_slot = 0;
        continue;
      end
      if (in_slot == 0) begin
        if (sync_skip > 0)
          sync_skip--;
        else
          tin_sync = 1;
      end else begin
        c = in_slot - 1;
        carry = 0;
        if (source_on[c] && !tributary_quiet) begin
          {carry, source_phase[c]} = {1'b0, source_phase[c]} + {1'b0, source_step[c]};
          carry |= source_burst[c];
        end
        if (offer_first_cycle) begin
          carry = 1;
          offer_first_cycle = 0;
        end
        if (carry) begin
          state = source[c];
          value = client_next(state, start);
          source[c] = state;
          offered[c][offered_count[c] % HISTORY] = {start, value};
          offered_time[c][offered_count[c] % HISTORY] = $realtime;
          offered_count[c]++;
          monitor_feed(c);
          tin_valid = 1;
          tin_sync = start;
          tin_data = value;
        end
      end
      in_slot = (in_slot == nch) ? 0 : in_slot + 1;
    end
  end

  // Stream alignment states
  localparam int UNALIGNED = 0;
  localparam int ALIGNED = 1;
  localparam int RESYNC = 2;

  // Bytes offered in this window must never be carried
  real forbidden_start = -1.0;
  real forbidden_end = -1.0;

  // Ingress check. A stream may skip ahead only while a jump is allowed, which an event
  // that loses bytes grants for a few frames.
  int ingress_state [NCH_MAX];
  int ingress_next [NCH_MAX];
  int ingress_floor [NCH_MAX];
  int ingress_start [NCH_MAX];
  int ingress_jumps [NCH_MAX];
  int ingress_jump_until [NCH_MAX];
  logic [7:0] ingress_pending [NCH_MAX][PENDING];
  int ingress_pending_count [NCH_MAX];
  int ingress_phase_from [NCH_MAX];
  int ingress_errors [NCH_MAX];
  int ingress_carried [NCH_MAX];
  int tx_frames = 0;

  // Mode change of a live channel. switch_from is the transmit frame in progress when the
  // request went out, and the request is in the chip before that frame ends. The switching
  // container comes in one of the next two frames with Cn 0, and the store's bytes from
  // switch_next on are discarded. Its boundary leads the frame at ltx by the transmit FIFO and
  // the sweep, so a byte offered more than SWITCH_LEAD_NS before the frame was in the store.
  localparam real SWITCH_LEAD_NS = 5000.0;
  localparam int SWITCH_REFILL_FRAMES = 4;
  int switch_from [NCH_MAX];
  int switch_frame [NCH_MAX];
  int switch_next [NCH_MAX];
  real switch_time [NCH_MAX];
  int switches_done [NCH_MAX];

  // Framer monitor model, fed with the bytes the chip takes
  monitor_t monitor [NCH_MAX];
  bit monitor_on [NCH_MAX];
  bit monitor_restart [NCH_MAX];
  int monitor_next [NCH_MAX];

  function automatic void monitor_feed(int c);
    monitor_t state;
    logic [8:0] entry;
    if (!monitor_on[c])
      return;
    state = monitor[c];
    while (monitor_next[c] < offered_count[c]) begin
      entry = offered[c][monitor_next[c] % HISTORY];
      monitor_byte(state, entry[7:0], entry[8]);
      monitor_next[c]++;
    end
    monitor[c] = state;
  endfunction

  function automatic void ingress_allow_jump(int c, int frames);
    ingress_jump_until[c] = tx_frames + frames;
  endfunction

  function automatic void ingress_restart(int c);
    ingress_state[c] = UNALIGNED;
    switch_from[c] = -1;
    switch_frame[c] = -1;
    ingress_pending_count[c] = 0;
    ingress_floor[c] = offered_count[c];
    monitor_restart[c] = 1;
  endfunction

  function automatic void ingress_search(int c);
    int low;
    int high;
    int found;
    int start;
    int n;
    bit same;

    n = ingress_pending_count[c];
    low = ingress_floor[c];
    if (offered_count[c] - HISTORY + PENDING > low)
      low = offered_count[c] - HISTORY + PENDING;
    if (ingress_state[c] == RESYNC && ingress_next[c] > low)
      low = ingress_next[c];
    high = offered_count[c] - n;
    found = 0;
    start = 0;
    for (int i = low; i <= high; i++) begin
      same = 1;
      for (int k = 0; k < n && same; k++)
        same = (offered[c][(i + k) % HISTORY][7:0] == ingress_pending[c][k]);
      if (same) begin
        found++;
        start = i;
      end
    end

    if (found == 1) begin
      if (ingress_state[c] == RESYNC)
        ingress_jumps[c]++;
      if (switch_frame[c] >= 0)
        switch_realign(c, start);
      ingress_state[c] = ALIGNED;
      ingress_next[c] = start + n;
      ingress_start[c] = start;
      ingress_carried[c] += n;
      ingress_pending_count[c] = 0;
      ingress_floor[c] = start;
      // Phases are only exact once a mark after the new start has been written
      if (ingress_phase_from[c] < start + client_frame_bytes(channel_mode[c]))
        ingress_phase_from[c] = start + client_frame_bytes(channel_mode[c]);
      if (monitor_restart[c]) begin
        monitor_restart[c] = 0;
        monitor[c] = monitor_start(channel_mode[c]);
        monitor_next[c] = start;
        monitor_on[c] = 1;
        monitor_feed(c);
      end
    end else if (found == 0 && n >= 8) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: %0d bytes from the line match nothing offered since byte %0d",
                    c, n, low))
      ingress_errors[c]++;
      ingress_pending_count[c] = 0;
    end else if (n == PENDING) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: %0d bytes from the line match %0d places", c, n, found))
      ingress_errors[c]++;
      ingress_pending_count[c] = 0;
    end
  endfunction

  // The first byte kept after a switch. The ones skipped must be exactly those in the store at
  // the switching container's boundary.
  function automatic void switch_realign(int c, int start);
    real kept_at;
    kept_at = offered_time[c][start % HISTORY] - switch_time[c];
    if (start == switch_next[c]) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: byte %0d of the old client carried after the switching container",
                    c, start))
      ingress_errors[c]++;
    end else if (offered_time[c][(start - 1) % HISTORY] >= switch_time[c]) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: byte %0d discarded, though offered after the switching frame began",
                    c, start - 1))
      ingress_errors[c]++;
    end else if (kept_at < -SWITCH_LEAD_NS) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: byte %0d carried, though offered %0.3f us before the switching frame",
                    c, start, -kept_at / 1000.0))
      ingress_errors[c]++;
    end
    $display("channel %0d switched mode in transmit frame %0d: bytes %0d to %0d discarded, byte %0d kept (offered %0.3f us after the frame start)",
             c, switch_frame[c], switch_next[c], start - 1, start, kept_at / 1000.0);
    switches_done[c]++;
    switch_from[c] = -1;
    switch_frame[c] = -1;
  endfunction

  // Says how far ahead in the offered stream a wrong byte would fit
  function automatic void ingress_gap_report(int c, int index, logic [7:0] value);
    for (int k = 1; k < 64 && index + k + 3 < offered_count[c]; k++)
      if (offered[c][(index + k) % HISTORY][7:0] == value) begin
        $display("  the byte is offered byte %0d, %0d bytes further on", index + k, k);
        return;
      end
  endfunction

  // Returns {known, start} of the byte for the loopback
  function automatic logic [1:0] ingress_byte(int c, logic [7:0] value);
    logic [8:0] entry;
    int index;
    if (ingress_state[c] == ALIGNED) begin
      index = ingress_next[c];
      entry = offered[c][index % HISTORY];
      if (index < offered_count[c] && offered_count[c] - index <= HISTORY && entry[7:0] == value) begin
        if (offered_time[c][index % HISTORY] >= forbidden_start
            && offered_time[c][index % HISTORY] <= forbidden_end) begin
          `BENCH_ERROR(("ERROR ingress channel %0d: byte %0d was offered at %0.3f us, while the port was in reset",
                        c, index, offered_time[c][index % HISTORY] / 1000.0))
          ingress_errors[c]++;
        end
        ingress_next[c]++;
        ingress_carried[c]++;
        return {1'b1, entry[8]};
      end
      if (tx_frames > ingress_jump_until[c] || index >= offered_count[c]) begin
        `BENCH_ERROR(("ERROR ingress channel %0d: line byte %02h where byte %0d (%02h) was offered",
                      c, value, index, entry[7:0]))
        ingress_gap_report(c, index, value);
        ingress_errors[c]++;
      end
      ingress_state[c] = RESYNC;
      ingress_pending_count[c] = 0;
    end
    ingress_pending[c][ingress_pending_count[c]] = value;
    ingress_pending_count[c]++;
    if (ingress_pending_count[c] >= 4)
      ingress_search(c);
    return 2'b00;
  endfunction

  // Egress expectation, {mark, data} as the pacer should send it
  logic [8:0] expected [NCH_MAX][HISTORY];
  logic [1:0] expected_source [NCH_MAX][HISTORY];
  bit expected_anchor [NCH_MAX][HISTORY];
  bit expected_first [NCH_MAX][HISTORY];
  int expected_count [NCH_MAX];

  int egress_state [NCH_MAX];
  int egress_next [NCH_MAX];
  int egress_floor [NCH_MAX];
  int egress_jumps [NCH_MAX];
  int egress_jump_until [NCH_MAX];
  int egress_mark_from [NCH_MAX];
  bit egress_mark_wait [NCH_MAX];
  logic [8:0] egress_pending [NCH_MAX][PENDING];
  int egress_pending_count [NCH_MAX];
  bit egress_marks_found [NCH_MAX];
  bit egress_marks_kept [NCH_MAX];
  int egress_gap_from [NCH_MAX];
  bit egress_gap_anchored [NCH_MAX];
  // After a return to hunt the first byte written after the gap is known exactly, so every
  // byte from egress_gap_from to the first named start must leave without tout_sync
  bit egress_gap_unmarked [NCH_MAX];
  int gap_unmarked_bytes [NCH_MAX];
  // Frame starts written before a reset or line gap that left tout after it
  int kept_before [NCH_MAX];
  real kept_after = 1.0e30;
  int kept_named [NCH_MAX];
  int kept_counted [NCH_MAX];
  int egress_marks [NCH_MAX];
  int egress_errors [NCH_MAX];
  int egress_carried [NCH_MAX];
  bit check_source_marks = 0;
  // After an egress overflow the deframer writes again only from the next container boundary,
  // so a channel that has overflowed must pick up at the first data byte of a container
  bit egress_resume_check [NCH_MAX];
  // Set while the deframer is known to be out of step, when it writes bytes from wrong words
  bit egress_garbage = 0;

  // A disturbed channel restarts its marks at a received phase, so marks are not checked
  // while the disturbance lasts, nor after it until a byte that a phase marks
  function automatic void egress_allow_jump(int c, int frames);
    egress_jump_until[c] = tx_frames + frames;
    egress_marks_found[c] = 0;
    egress_marks_kept[c] = 0;
  endfunction

  // A reset that loses only bytes in flight: the stream may skip ahead, but every byte that
  // leaves the store keeps its mark
  function automatic void egress_allow_skip(int c, int frames);
    egress_jump_until[c] = tx_frames + frames;
    egress_marks_kept[c] = 1;
  endfunction

  function automatic void egress_restart(int c);
    egress_state[c] = UNALIGNED;
    egress_pending_count[c] = 0;
    egress_floor[c] = expected_count[c];
    egress_marks_found[c] = 0;
  endfunction

  function automatic string mode_name(logic [1:0] mode);
    case (mode)
      MODE_E1: return "E1";
      MODE_T1: return "T1";
      MODE_VC12: return "VC-12";
      default: return "off";
    endcase
  endfunction

  function automatic void egress_mark_check(int c, int index, bit sync);
    logic [8:0] entry;
    logic [1:0] origin;
    entry = expected[c][index % HISTORY];
    origin = expected_source[c][index % HISTORY];
    if (sync) begin
      egress_marks[c]++;
      egress_marks_found[c] = 1;
    end
    if (tx_frames <= egress_jump_until[c] && !egress_marks_kept[c])
      egress_mark_wait[c] = 1;
    else if (egress_mark_wait[c] && expected_anchor[c][index % HISTORY])
      egress_mark_wait[c] = 0;
    if (index < egress_mark_from[c] || egress_mark_wait[c])
      return;

    // Bytes written after a line gap are marked again from the next received phase
    if (index >= egress_gap_from[c] && !egress_gap_anchored[c]) begin
      if (!expected_anchor[c][index % HISTORY]) begin
        if (egress_gap_unmarked[c] && sync) begin
          `BENCH_ERROR(("ERROR egress channel %0d (%s): tout_sync on byte %0d, written after the line gap and before the first start a phase names",
                        c, mode_name(channel_mode[c]), index))
          egress_errors[c]++;
        end else if (egress_gap_unmarked[c]) begin
          gap_unmarked_bytes[c]++;
        end
        return;
      end
      egress_gap_anchored[c] = 1;
    end
    if (entry[8] && egress_marks_found[c] && index < kept_before[c] && $realtime >= kept_after) begin
      if (expected_anchor[c][index % HISTORY])
        kept_named[c]++;
      else
        kept_counted[c]++;
    end
    if (sync && !entry[8]) begin
      `BENCH_ERROR(("ERROR egress channel %0d: tout_sync on byte %0d, which starts no client frame", c, index))
      egress_errors[c]++;
    end else if (!sync && entry[8] && egress_marks_found[c]) begin
      `BENCH_ERROR(("ERROR egress channel %0d (%s): no tout_sync on byte %0d, which starts a client frame", c,
                    mode_name(channel_mode[c]), index))
      egress_errors[c]++;
    end
    if (check_source_marks && origin[1] && egress_marks_found[c] && origin[0] != sync) begin
      `BENCH_ERROR(("ERROR egress channel %0d: tout_sync %0d on byte %0d, but its ingress mark was %0d",
                    c, sync, index, origin[0]))
      egress_errors[c]++;
    end
  endfunction

  function automatic void egress_search(int c);
    int low;
    int high;
    int found;
    int start;
    int n;
    bit same;

    n = egress_pending_count[c];
    low = egress_floor[c];
    if (expected_count[c] - HISTORY + PENDING > low)
      low = expected_count[c] - HISTORY + PENDING;
    if (egress_state[c] == RESYNC && egress_next[c] > low)
      low = egress_next[c];
    high = expected_count[c] - n;
    found = 0;
    start = 0;
    for (int i = low; i <= high; i++) begin
      same = 1;
      for (int k = 0; k < n && same; k++)
        same = (expected[c][(i + k) % HISTORY][7:0] == egress_pending[c][k][7:0]);
      if (same) begin
        found++;
        start = i;
      end
    end

    if (found == 1) begin
      if (egress_state[c] == RESYNC)
        egress_jumps[c]++;
      if (egress_state[c] == RESYNC && egress_resume_check[c] && !expected_first[c][start % HISTORY]) begin
        `BENCH_ERROR(("ERROR egress channel %0d: tout resumes at byte %0d, inside a container, after its store overflowed",
                      c, start))
        egress_errors[c]++;
      end
      egress_state[c] = ALIGNED;
      egress_next[c] = start + n;
      egress_carried[c] += n;
      for (int k = 0; k < n; k++)
        egress_mark_check(c, start + k, egress_pending[c][k][8]);
      egress_pending_count[c] = 0;
      egress_floor[c] = start;
    end else if (found == 0 && n >= 8) begin
      if (!egress_garbage) begin
        `BENCH_ERROR(("ERROR egress channel %0d: %0d bytes on tout match nothing the line brought since byte %0d",
                      c, n, low))
        egress_errors[c]++;
      end
      egress_pending_count[c] = 0;
    end else if (n == PENDING) begin
      `BENCH_ERROR(("ERROR egress channel %0d: %0d bytes on tout match %0d places", c, n, found))
      egress_errors[c]++;
      egress_pending_count[c] = 0;
    end
  endfunction

  function automatic void egress_byte(int c, logic [7:0] value, bit sync);
    logic [8:0] entry;
    int index;
    if (egress_state[c] == ALIGNED) begin
      index = egress_next[c];
      entry = expected[c][index % HISTORY];
      if (index < expected_count[c] && expected_count[c] - index <= HISTORY && entry[7:0] == value) begin
        egress_mark_check(c, index, sync);
        egress_next[c]++;
        egress_carried[c]++;
        return;
      end
      if (tx_frames > egress_jump_until[c] || index >= expected_count[c]) begin
        `BENCH_ERROR(("ERROR egress channel %0d: tout byte %02h where byte %0d (%02h) was due",
                      c, value, index, entry[7:0]))
        egress_errors[c]++;
      end
      egress_state[c] = RESYNC;
      egress_pending_count[c] = 0;
    end
    egress_pending[c][egress_pending_count[c]] = {sync, value};
    egress_pending_count[c]++;
    if (egress_pending_count[c] >= 4)
      egress_search(c);
  endfunction

  // Tributary egress bus. After a spell of at least a round with every output at 0, which
  // only a reset gives, the first active cycle must be slot 0.
  int out_slot = -1;
  int out_quiet = 0;
  bit egress_round_break = 0;
  real quiet_start = -1.0;
  real quiet_end = -1.0;

  // The round length of tout after reset gives the channel count
  int round_cycles = 0;
  int round_last = -1;
  int round_length = 0;
  int round_repeats = 0;

  function automatic void tout_take(logic [7:0] value, bit sync, bit valid);
    if ((valid || sync || value != 0) && $realtime >= quiet_start && $realtime <= quiet_end)
      `BENCH_ERROR(("ERROR tout active at %0.3f us, while the tributary domain is in reset", $realtime / 1000.0))
    if (!valid && !sync && value == 0) begin
      out_quiet++;
    end else begin
      if (out_quiet > slots && !(sync && !valid))
        `BENCH_ERROR(("ERROR first tout cycle after %0d idle cycles is not slot 0", out_quiet))
      out_quiet = 0;
    end

    if (sync && !valid) begin
      if (out_slot >= 0 && out_slot != nch && !egress_round_break)
        `BENCH_ERROR(("ERROR egress sync slot after slot %0d of a round", out_slot))
      if (value != 0)
        `BENCH_ERROR(("ERROR egress sync slot carries data %02h", value))
      out_slot = 0;
    end else if (out_slot >= 0) begin
      out_slot++;
      if (out_slot > nch) begin
        if (!egress_round_break)
          `BENCH_ERROR(("ERROR egress round longer than %0d slots", slots))
        out_slot = -1;
      end else if (valid) begin
        egress_byte(out_slot - 1, value, sync);
      end else if (sync || value != 0) begin
        `BENCH_ERROR(("ERROR egress slot %0d without valid carries sync %0d data %02h", out_slot, sync, value))
      end
    end
  endfunction

  always @(posedge trib_clk) begin : tributary_sink
    round_cycles++;
    if (nch != 0) begin
      tout_take(tout_data, tout_sync, tout_valid);
    end else if (tout_sync && !tout_valid) begin
      if (round_last >= 0 && round_cycles - round_last == round_length)
        round_repeats++;
      else
        round_repeats = 0;
      if (round_last >= 0)
        round_length = round_cycles - round_last;
      round_last = round_cycles;
    end
  end

  // Requests to the chip
  logic [7:0] request_opcode [REQUESTS];
  logic [15:0] request_address [REQUESTS];
  logic [31:0] request_data [REQUESTS];
  bit request_bad_crc [REQUESTS];
  bit request_answered [REQUESTS];
  bit request_rejected [REQUESTS];
  bit request_may_drop [REQUESTS];
  bit request_burst [REQUESTS];
  bit request_done [REQUESTS];
  bit request_dropped [REQUESTS];
  logic [31:0] request_result [REQUESTS];
  real request_done_time [REQUESTS];
  int request_added = 0;
  int request_sent = 0;
  int response_pointer = 0;
  int outstanding = 0;
  event response_event;

  function automatic bit register_known(logic [7:0] opcode, logic [15:0] address);
    if (opcode == OPCODE_READ)
      return address <= REG_SOF_ERRORS
          || (address >= REG_CHANNEL_MODE && address < REG_CHANNEL_MODE + nch)
          || (address >= REG_CHANNEL_ALARM && address < REG_CHANNEL_ALARM + nch)
          || (address >= REG_ERROR_COUNT && address < REG_ERROR_COUNT + 4 * nch);
    if (opcode == OPCODE_WRITE)
      return address == REG_CONTROL || (address >= REG_CHANNEL_MODE && address < REG_CHANNEL_MODE + nch);
    return 0;
  endfunction

  function automatic int request_add(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    int id;
    id = request_added;
    if (id >= REQUESTS) begin
      `BENCH_ERROR(("ERROR request table full"))
      return 0;
    end
    request_opcode[id] = opcode;
    request_address[id] = address;
    request_data[id] = data;
    request_bad_crc[id] = 0;
    request_answered[id] = (opcode != OPCODE_IDLE);
    request_rejected[id] = !register_known(opcode, address);
    request_may_drop[id] = 0;
    request_burst[id] = 0;
    request_done[id] = 0;
    request_dropped[id] = 0;
    request_added++;
    return id;
  endfunction

  // A request with no answer after four receive frames is reported and given up
  task automatic request_wait(int id);
    int frames;
    frames = rx_frames;
    while (!request_done[id] && rx_frames < frames + 4)
      @(response_event or rx_frame_event);
    if (!request_done[id]) begin
      `BENCH_ERROR(("ERROR no answer to request %0d (opcode %02h address %04h)", id, request_opcode[id],
                    request_address[id]))
      request_done[id] = 1;
      request_dropped[id] = 1;
      outstanding--;
    end
  endtask

  // Register checks go out in batches, one frame's worth at a time
  localparam int CHECKS = 64;
  int check_request [CHECKS];
  logic [31:0] check_low [CHECKS];
  logic [31:0] check_high [CHECKS];
  logic [31:0] check_mask [CHECKS];
  int check_count = 0;

  function automatic void check_range(logic [15:0] address, logic [31:0] low, logic [31:0] high);
    check_request[check_count] = request_add(OPCODE_READ, address, 0);
    check_low[check_count] = low;
    check_high[check_count] = high;
    check_mask[check_count] = 32'hFFFF_FFFF;
    check_count++;
  endfunction

  function automatic void check(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    check_range(address, value & mask, value & mask);
    check_mask[check_count - 1] = mask;
  endfunction

  task automatic checks_wait();
    logic [31:0] data;
    int id;
    for (int k = 0; k < check_count; k++) begin
      id = check_request[k];
      request_wait(id);
      data = request_result[id] & check_mask[k];
      if (data < check_low[k] || data > check_high[k]) begin
        if (check_low[k] == check_high[k])
          `BENCH_ERROR(("ERROR register %04h reads %08h, expected %08h (mask %08h)", request_address[id],
                        request_result[id], check_low[k], check_mask[k]))
        else
          `BENCH_ERROR(("ERROR register %04h reads %0d, expected %0d to %0d", request_address[id],
                        request_result[id], check_low[k], check_high[k]))
      end else if (check_low[k] != check_high[k]) begin
        $display("register %04h reads %0d", request_address[id], request_result[id]);
      end
    end
    check_count = 0;
  endtask

  // Marks every may-drop request that got no answer as dropped
  function automatic int requests_resolve();
    int dropped;
    dropped = 0;
    for (int id = response_pointer; id < request_sent; id++)
      if (!request_done[id] && request_may_drop[id]) begin
        request_done[id] = 1;
        request_dropped[id] = 1;
        outstanding--;
        dropped++;
      end
    while (response_pointer < request_sent && request_done[response_pointer])
      response_pointer++;
    return dropped;
  endfunction

  // Line receive frame, built as the chip takes it
  bit rx_enable = 0;
  int rx_word = 0;
  int rx_slot = 0;
  int rx_cword = 0;
  int rx_frames = 0;
  int rx_loop = -1;
  event rx_frame_event;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_SINGLE = 1;
  localparam int INJECT_DOUBLE = 2;
  localparam int INJECT_ZERO = 3;
  localparam int INJECT_OVERSIZE = 4;
  localparam int INJECT_FULL = 5;
  localparam int INJECT_PHASE = 6;

  int inject_next [NCH_MAX];
  int inject_now [NCH_MAX];
  int inject_bit_next [NCH_MAX];
  int inject_bit_now [NCH_MAX];
  int inject_phase_next [NCH_MAX];
  int inject_phase_now [NCH_MAX];
  int phase_injected [NCH_MAX];
  int sof_extra_next = -1;
  int sof_extra_now = -1;
  int sof_withheld = 0;
  bit sof_withheld_now = 0;
  bit config_zero_next = 0;
  bit config_zero_now = 0;
  int config_count_next = -1;
  int config_count_now = -1;
  logic [31:0] oversize_lfsr = 32'h1357_9BDF;

  // Receive side of the chip's deframer, per the container rules
  logic [15:0] rx_word0 [SLOTS_MAX];
  int rx_cn [NCH_MAX];
  int rx_phase [NCH_MAX];
  int rx_acc [NCH_MAX];
  int rx_index [NCH_MAX];
  int rx_since_mark [NCH_MAX];
  bit rx_mark_known [NCH_MAX];
  int overhead_corrected [NCH_MAX];
  int overhead_lost [NCH_MAX];

  logic [63:0] rx_packet;
  logic [63:0] idle_packet;

  // Transmit frames, kept for checking and the loopback
  logic [15:0] tx_frame [3][FRAME_WORDS];
  logic [3:0] tx_origin [3][FRAME_WORDS];
  int tx_fill = 0;
  int tx_count = 0;
  bit tx_locked = 0;
  int tx_last = -1;
  int tx_looped = 0;
  bit tx_break = 0;
  real tx_frame_time = 0.0;
  real tx_sof_time = 0.0;
  event tx_frame_event;

  // Ingress refill after a flush. Once a channel is watched, its first container with Cn 0 is
  // the flush, and the store is empty at that container's sample. From then on a container may
  // carry data only when the fill at its sample is at least REFILL_LEVEL, and must carry data
  // once it is. The fill is counted from the bytes offered between the two samples, which lead
  // ltx_sof by the transmit FIFO less the channel's place in the sweep. The slack covers a byte
  // that arrives close to a sample.
  localparam int REFILL_LEVEL = 20;
  localparam int REFILL_SLACK = 2;
  localparam real SAMPLE_LEAD_NS = 800.0;
  bit refill_watch [NCH_MAX];
  bit refill_wait [NCH_MAX];
  bit refill_quiet [NCH_MAX];
  int refill_resume_frame [NCH_MAX];
  int refill_flushes [NCH_MAX];
  int refill_resumes [NCH_MAX];
  int refill_low_samples [NCH_MAX];
  real refill_flush_time [NCH_MAX];
  int refill_fill [NCH_MAX];
  int refill_guard_until [NCH_MAX];
  event refill_event;

  function automatic int offered_between(int c, real from_time, real to_time);
    int count;
    count = 0;
    for (int n = offered_count[c] - 1; n >= 0 && n > offered_count[c] - HISTORY; n--) begin
      if (offered_time[c][n % HISTORY] < from_time)
        break;
      if (offered_time[c][n % HISTORY] < to_time)
        count++;
    end
    return count;
  endfunction

  function automatic void refill_overhead(int c, int cn);
    real sample_time;
    sample_time = tx_sof_time - SAMPLE_LEAD_NS + 2.0 * c * core_period;
    if (refill_watch[c] && cn == 0) begin
      refill_watch[c] = 0;
      refill_wait[c] = 1;
      refill_flush_time[c] = sample_time;
      refill_flushes[c]++;
      source_burst[c] = 0;
      if (refill_quiet[c]) begin
        source_on[c] = 0;
        refill_resume_frame[c] = tx_frames + 1;
      end
      $display("%0.1f us: channel %0d flushed its ingress store", $realtime / 1000.0, c);
      ->refill_event;
    end else if (refill_wait[c]) begin
      refill_fill[c] = offered_between(c, refill_flush_time[c], sample_time);
      if (cn > 0 && refill_fill[c] < REFILL_LEVEL - REFILL_SLACK) begin
        `BENCH_ERROR(("ERROR ingress channel %0d: Cn %0d after its flush, though the store refilled only to about %0d",
                      c, cn, refill_fill[c]))
        ingress_errors[c]++;
      end else if (cn == 0 && refill_fill[c] >= REFILL_LEVEL + REFILL_SLACK) begin
        `BENCH_ERROR(("ERROR ingress channel %0d: still Cn 0 after its flush, at a fill of about %0d", c,
                      refill_fill[c]))
        ingress_errors[c]++;
      end
      if (cn == 0 && refill_fill[c] > 0 && refill_fill[c] < REFILL_LEVEL - REFILL_SLACK)
        refill_low_samples[c]++;
      if (cn > 0) begin
        $display("%0.1f us: channel %0d reads again with Cn %0d at a fill of about %0d", $realtime / 1000.0, c, cn,
                 refill_fill[c]);
        refill_wait[c] = 0;
        refill_resumes[c]++;
        refill_guard_until[c] = tx_frames + 4;
        ->refill_event;
      end
    end else if (cn == 0 && tx_frames < refill_guard_until[c]) begin
      `BENCH_ERROR(("ERROR ingress channel %0d: Cn 0 again after its refill", c))
      ingress_errors[c]++;
    end
  endfunction

  function automatic void rx_expect(int c, logic [7:0] value, logic [1:0] origin);
    bit mark;
    bit anchor;
    int flen;
    flen = client_frame_bytes(channel_mode[c]);
    rx_index[c]++;
    mark = 0;
    anchor = 0;
    if (rx_phase[c] != 0 && rx_index[c] == rx_phase[c]) begin
      mark = 1;
      anchor = 1;
      rx_mark_known[c] = 1;
      rx_since_mark[c] = 0;
    end else if (rx_mark_known[c] && flen > 0) begin
      rx_since_mark[c]++;
      if (rx_since_mark[c] == flen) begin
        mark = 1;
        rx_since_mark[c] = 0;
      end
    end
    expected[c][expected_count[c] % HISTORY] = {mark, value};
    expected_source[c][expected_count[c] % HISTORY] = origin;
    expected_anchor[c][expected_count[c] % HISTORY] = anchor;
    expected_first[c][expected_count[c] % HISTORY] = (rx_index[c] == 1);
    expected_count[c]++;
  endfunction

  function automatic logic [15:0] rx_channel_word(int c, int cword, int w);
    logic [15:0] word;
    logic [31:0] overhead;
    logic [31:0] lfsr;

    // An empty container when no transmit frame is waiting to go back
    word = 16'h0000;
    if (rx_loop >= 0)
      word = tx_frame[rx_loop][w];
    else if (cword == 1)
      word = {overhead_crc(8'(c), 16'h0000), 8'h00};

    case (inject_now[c])
      INJECT_SINGLE: begin
        if (cword == 0 && inject_bit_now[c] >= 8)
          word ^= 16'd1 << (inject_bit_now[c] - 8);
        if (cword == 1 && inject_bit_now[c] < 8)
          word ^= 16'd1 << (inject_bit_now[c] + 8);
      end
      INJECT_DOUBLE: begin
        if (cword == 0)
          word ^= 16'h0100 << (inject_bit_now[c] % 8);
        if (cword == 1)
          word ^= 16'h0100 << ((inject_bit_now[c] + 3) % 8);
      end
      INJECT_ZERO:
        if (cword <= 1)
          word = 16'h0000;
      INJECT_OVERSIZE: begin
        overhead = encode_overhead(8'(c), 8'(CN_MAX + 1), rx_loop >= 0 ? tx_frame[rx_loop][c][7:0] : 8'h00);
        if (cword == 0)
          word = overhead[31:16];
        if (cword == 1)
          word = overhead[15:0];
      end
      INJECT_PHASE: begin
        overhead = encode_overhead(8'(c), rx_loop >= 0 ? tx_frame[rx_loop][c][15:8] : 8'h00,
                                   8'(inject_phase_now[c]));
        if (cword == 0)
          word = overhead[31:16];
        if (cword == 1)
          word = overhead[15:0];
      end
      INJECT_FULL: begin
        overhead = encode_overhead(8'(c), 8'(CN_MAX), 8'h00);
        if (cword == 0)
          word = overhead[31:16];
        else if (cword == 1)
          word = overhead[15:0];
        else begin
          // The generator state goes through a local copy, as the source states do. Passed as
          // inout directly, the module variable came back as zero in the simulator we use once
          // every channel took full containers, so they carried only zero bytes.
          lfsr = oversize_lfsr;
          word[15:8] = random_byte(lfsr);
          word[7:0] = random_byte(lfsr);
          oversize_lfsr = lfsr;
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  // Follows one channel word through the deframer's rules
  function automatic void rx_channel_take(int c, int cword, int w, logic [15:0] word);
    logic [7:0] cn;
    logic [7:0] phase;
    logic [7:0] value;
    logic [3:0] origin;
    int status;
    int acc;

    if (cword == 0) begin
      rx_word0[c] = word;
      return;
    end
    if (cword == 1) begin
      status = decode_container(8'(c), rx_word0[c], word, cn, phase);
      rx_acc[c] = 0;
      rx_index[c] = 0;
      if (status == OVERHEAD_BAD) begin
        overhead_lost[c]++;
        rx_phase[c] = 0;
      end else begin
        if (status == OVERHEAD_CORRECTED)
          overhead_corrected[c]++;
        if (inject_now[c] == INJECT_PHASE && phase != 0)
          phase_injected[c]++;
        rx_cn[c] = cn;
        rx_phase[c] = phase;
      end
      return;
    end

    origin = (rx_loop >= 0 && inject_now[c] != INJECT_FULL) ? tx_origin[rx_loop][w] : 4'b0000;
    acc = rx_acc[c];
    for (int half = 0; half < 2; half++) begin
      value = half == 0 ? word[15:8] : word[7:0];
      if (accumulate(acc, rx_cn[c], payload_length))
        rx_expect(c, value, half == 0 ? origin[3:2] : origin[1:0]);
    end
    rx_acc[c] = acc;
  endfunction

  function automatic logic [15:0] rx_config_word(int cword);
    logic [31:0] overhead;
    int count;
    int packet;
    int id;

    if (config_zero_now)
      return 16'h0000;
    count = config_count_now >= 0 ? config_count_now : packets;
    if (cword <= 1) begin
      overhead = encode_overhead(8'(nch), 8'(count), 8'h00);
      return cword == 0 ? overhead[31:16] : overhead[15:0];
    end
    packet = (cword - 2) / 4;
    if (packet >= count)
      return 16'h0000;

    if ((cword - 2) % 4 == 0) begin
      rx_packet = idle_packet;
      id = request_sent;
      if (id < request_added && (outstanding < OUTSTANDING_LIMIT || request_burst[id])) begin
        rx_packet = encode_packet(request_opcode[id], request_address[id], request_data[id]);
        if (request_bad_crc[id])
          rx_packet[7:0] ^= 8'h5A;
        request_sent++;
        if (request_answered[id] && !request_bad_crc[id])
          outstanding++;
        else
          request_done[id] = 1;
        request_taken(id);
      end
    end
    return rx_packet[63 - 16 * ((cword - 2) % 4) -: 16];
  endfunction

  // A mode write moves the floor below which no byte of the channel can appear
  function automatic void request_taken(int id);
    int c;
    if (request_opcode[id] != OPCODE_WRITE || request_bad_crc[id])
      return;
    if (request_address[id] < REG_CHANNEL_MODE || request_address[id] >= REG_CHANNEL_MODE + nch)
      return;
    c = request_address[id] - REG_CHANNEL_MODE;
    if (request_data[id][1:0] != MODE_OFF && channel_mode[c] == MODE_OFF) begin
      // A channel switched back on may first send what its store still holds, and then only
      // bytes offered from now on
      if (ingress_state[c] == ALIGNED) begin
        ingress_allow_jump(c, 4);
        ingress_floor[c] = offered_count[c];
        monitor_restart[c] = 1;
      end else begin
        ingress_restart(c);
      end
      if (egress_state[c] == ALIGNED) begin
        egress_allow_jump(c, 4);
        egress_floor[c] = expected_count[c];
      end else begin
        egress_restart(c);
      end
    end else if (request_data[id][1:0] != channel_mode[c]) begin
      monitor_on[c] = 0;
      if (request_data[id][1:0] != MODE_OFF && ingress_state[c] == ALIGNED) begin
        switch_from[c] = tx_frames;
        switch_frame[c] = -1;
      end
    end
    if (request_data[id][1:0] != MODE_OFF)
      ever_enabled[c] = 1;
    channel_mode[c] = request_data[id][1:0];
  endfunction

  always @(posedge lrx_clk) begin : line_receive
    logic [15:0] word;
    bit sof;

    if (!rx_enable) begin
      #0.8;
      lrx_data = 0;
      lrx_sof = 0;
    end else begin
      if (rx_word == 0) begin
        rx_loop = -1;
        if (tx_last >= 0 && tx_frames > tx_looped) begin
          rx_loop = tx_last;
          tx_looped = tx_frames;
        end
        for (int c = 0; c < nch; c++) begin
          inject_now[c] = inject_next[c];
          inject_bit_now[c] = inject_bit_next[c];
          inject_phase_now[c] = inject_phase_next[c];
          inject_next[c] = INJECT_NONE;
        end
        sof_extra_now = sof_extra_next;
        sof_extra_next = -1;
        sof_withheld_now = sof_withheld > 0;
        if (sof_withheld > 0)
          sof_withheld--;
        config_zero_now = config_zero_next;
        config_zero_next = 0;
        config_count_now = config_count_next;
        config_count_next = -1;
        rx_slot = 0;
        rx_cword = 0;
        rx_frames++;
        ->rx_frame_event;
      end

      word = 16'h0000;
      if (rx_word < slot_words) begin
        if (rx_slot < nch) begin
          word = rx_channel_word(rx_slot, rx_cword, rx_word);
          rx_channel_take(rx_slot, rx_cword, rx_word, word);
        end else begin
          word = rx_config_word(rx_cword);
        end
      end
      sof = (rx_word == 0 && !sof_withheld_now) || (rx_word == sof_extra_now);

      rx_word = (rx_word == FRAME_WORDS - 1) ? 0 : rx_word + 1;
      if (rx_slot == slots - 1) begin
        rx_slot = 0;
        rx_cword++;
      end else begin
        rx_slot++;
      end

      #0.8;
      lrx_data = word;
      lrx_sof = sof;
    end
  end

  // Responses in the transmit configuration slot
  int tx_config_count = 0;
  bit tx_config_good = 0;
  logic [63:0] tx_packet;

  function automatic void response_take(logic [63:0] packet);
    int id;
    logic [7:0] opcode;
    logic [7:0] expected_opcode;

    if (!packet_good(packet)) begin
      if (!tx_break)
        `BENCH_ERROR(("ERROR response packet %016h has a bad CRC", packet))
      return;
    end
    opcode = packet[63:56];

    forever begin
      while (response_pointer < request_sent && request_done[response_pointer])
        response_pointer++;
      id = response_pointer;
      if (id >= request_sent) begin
        `BENCH_ERROR(("ERROR response %016h with no request waiting", packet))
        return;
      end
      expected_opcode = request_rejected[id] ? OPCODE_REJECT : (request_opcode[id] | 8'h80);
      if (packet[55:40] == request_address[id] && opcode == expected_opcode)
        break;
      if (!request_may_drop[id]) begin
        `BENCH_ERROR(("ERROR response %016h to request %0d (opcode %02h address %04h), expected opcode %02h",
                      packet, id, request_opcode[id], request_address[id], expected_opcode))
        request_done[id] = 1;
        outstanding--;
        ->response_event;
        return;
      end
      request_done[id] = 1;
      request_dropped[id] = 1;
      outstanding--;
    end

    if (request_rejected[id] && packet[39:8] != 0)
      `BENCH_ERROR(("ERROR rejected request %0d answered with data %08h", id, packet[39:8]))
    if (request_opcode[id] == OPCODE_WRITE && !request_rejected[id] && packet[39:8] != request_data[id])
      `BENCH_ERROR(("ERROR write %04h answered with data %08h, not %08h", request_address[id], packet[39:8],
                    request_data[id]))
    request_result[id] = packet[39:8];
    request_done[id] = 1;
    request_done_time[id] = $realtime;
    outstanding--;
    ->response_event;
  endfunction

  function automatic void tx_config_word(int cword, logic [15:0] word, logic [15:0] word0);
    logic [15:0] fixed;
    int packet;
    if (cword == 1) begin
      tx_config_good = (overhead_crc(8'(nch), word0) == word[15:8]) && word[7:0] == 0 && word0[7:0] == 0
                     && word0[15:8] <= RESPONSE_QUEUE;
      tx_config_count = word0[15:8];
      if (!tx_config_good && !tx_break)
        `BENCH_ERROR(("ERROR transmit configuration overhead %04h %04h", word0, word))
      return;
    end
    if (cword < 2 || !tx_config_good)
      return;
    packet = (cword - 2) / 4;
    tx_packet[63 - 16 * ((cword - 2) % 4) -: 16] = word;
    if ((cword - 2) % 4 == 3 && packet < tx_config_count)
      response_take(tx_packet);
  endfunction

  // Whether the data bytes of a container all continue the channel's stream
  function automatic bit ingress_continues(int b, int c, int cn);
    logic [15:0] word;
    logic [7:0] value;
    int acc;
    int index;
    acc = 0;
    index = ingress_next[c];
    for (int cword = 2; cword < container_length; cword++) begin
      word = tx_frame[b][cword * slots + c];
      for (int half = 0; half < 2; half++) begin
        value = half == 0 ? word[15:8] : word[7:0];
        if (accumulate(acc, cn, payload_length)) begin
          if (index >= offered_count[c] || offered[c][index % HISTORY][7:0] != value)
            return 0;
          index++;
        end
      end
    end
    return 1;
  endfunction

  // Checks one complete transmit frame
  function automatic void tx_decode(int b);
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] word;
    logic [7:0] value;
    logic [1:0] origin;
    logic [3:0] word_origin;
    int cn;
    int phase;
    int acc;
    int index;
    int first_start;
    int first_offered;
    bit whole;

    for (int w = slot_words; w < FRAME_WORDS; w++)
      if (tx_frame[b][w] != 0)
        `BENCH_ERROR(("ERROR idle word %0d of transmit frame %0d is %04h", w, tx_frames, tx_frame[b][w]))

    for (int c = 0; c < nch; c++) begin
      word0 = tx_frame[b][c];
      word1 = tx_frame[b][slots + c];
      cn = word0[15:8];
      phase = word0[7:0];
      if (overhead_crc(8'(c), word0) != word1[15:8] || word1[7:0] != 0)
        `BENCH_ERROR(("ERROR channel %0d transmit overhead %04h %04h fails its CRC", c, word0, word1))
      if (cn > CN_MAX || phase > cn)
        `BENCH_ERROR(("ERROR channel %0d sends Cn %0d with phase %0d", c, cn, phase))
      if (!ever_enabled[c] && cn != 0)
        `BENCH_ERROR(("ERROR channel %0d was never enabled but sends Cn %0d", c, cn))
      if (tx_frames >= expect_off_from[c] && cn != 0)
        `BENCH_ERROR(("ERROR channel %0d sends Cn %0d two frames after it was switched off", c, cn))
      if (cn > CN_MAX)
        cn = 0;

      // After a live mode change, the first container that does not carry on the old stream
      // is the switching one
      if (switch_from[c] >= 0 && switch_frame[c] < 0 && tx_frames > switch_from[c]) begin
        if (tx_frames > switch_from[c] + 2) begin
          `BENCH_ERROR(("ERROR channel %0d: no switching container in the two frames after its mode change", c))
          ingress_errors[c]++;
          switch_from[c] = -1;
        end else if (!(cn > 0 && ingress_state[c] == ALIGNED && ingress_continues(b, c, cn))) begin
          if (cn != 0) begin
            `BENCH_ERROR(("ERROR channel %0d: switching container carries Cn %0d, not 0", c, cn))
            ingress_errors[c]++;
          end
          switch_frame[c] = tx_frames;
          switch_time[c] = tx_frame_time;
          switch_next[c] = ingress_next[c];
          ingress_state[c] = RESYNC;
          ingress_pending_count[c] = 0;
        end
      end else if (switch_frame[c] >= 0 && tx_frames > switch_frame[c] + SWITCH_REFILL_FRAMES) begin
        `BENCH_ERROR(("ERROR ingress channel %0d: no byte of the new client %0d frames after the switching container",
                      c, SWITCH_REFILL_FRAMES))
        ingress_errors[c]++;
        switch_from[c] = -1;
        switch_frame[c] = -1;
      end

      acc = 0;
      index = 0;
      first_start = 0;
      first_offered = ingress_next[c];
      whole = (ingress_state[c] == ALIGNED);
      for (int cword = 2; cword < container_length; cword++) begin
        word = tx_frame[b][cword * slots + c];
        word_origin = 0;
        for (int half = 0; half < 2; half++) begin
          value = half == 0 ? word[15:8] : word[7:0];
          if (accumulate(acc, cn, payload_length)) begin
            index++;
            origin = ingress_byte(c, value);
            if (!origin[1])
              whole = 0;
            if (origin == 2'b11 && first_start == 0)
              first_start = index;
            if (half == 0)
              word_origin[3:2] = origin;
            else
              word_origin[1:0] = origin;
          end else if (value != 0) begin
            `BENCH_ERROR(("ERROR channel %0d stuff byte %0d of word %0d is %02h", c, 2 * cword - 3 + half,
                          cword, value))
          end
        end
        tx_origin[b][cword * slots + c] = word_origin;
      end

      if (whole && cn > 0 && first_offered >= ingress_phase_from[c] && phase != first_start) begin
        `BENCH_ERROR(("ERROR channel %0d phase %0d, but the first client frame start is data byte %0d of %0d",
                      c, phase, first_start, cn))
        ingress_errors[c]++;
      end
    end
  endfunction

  always @(posedge ltx_clk) begin : line_transmit
    logic [15:0] word;
    bit sof;
    int cword;
    word = ltx_data;
    sof = ltx_sof;

    if (sof) begin
      if (tx_locked && tx_count == FRAME_WORDS) begin
        tx_decode(tx_fill);
        tx_last = tx_fill;
        tx_frames++;
        tx_frame_time = $realtime;
        ->tx_frame_event;
      end else if (tx_locked) begin
        if (!tx_break)
          `BENCH_ERROR(("ERROR ltx_sof after %0d words of a frame", tx_count))
      end
      tx_fill = (tx_fill + 1) % 3;
      if (tx_fill == tx_last || tx_fill == rx_loop)
        tx_fill = (tx_fill + 1) % 3;
      if (tx_fill == tx_last || tx_fill == rx_loop)
        tx_fill = (tx_fill + 1) % 3;
      tx_count = 0;
      tx_locked = 1;
      tx_sof_time = $realtime;
    end

    if (tx_locked) begin
      if (tx_count == FRAME_WORDS) begin
        if (!tx_break)
          `BENCH_ERROR(("ERROR no ltx_sof after %0d words", FRAME_WORDS))
        tx_locked = 0;
      end else begin
        tx_frame[tx_fill][tx_count] = word;
        if (tx_count < nch)
          refill_overhead(tx_count, word[15:8]);
        // A quiet channel comes back 0.4 frames before the sample of the frame after next
        if (tx_count == FRAME_WORDS * 6 / 10)
          for (int c = 0; c < nch; c++)
            if (refill_resume_frame[c] == tx_frames) begin
              source_on[c] = 1;
              refill_resume_frame[c] = -1;
            end
        if (nch != 0 && tx_count < slot_words && tx_count % slots == nch) begin
          cword = tx_count / slots;
          tx_config_word(cword, word, tx_frame[tx_fill][nch]);
        end
        tx_count++;
      end
    end
  end

  // JTAG
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_reset();
    bit unused;
    repeat (5)
      jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    jtag_step(1, 0, unused);
    jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
    jtag_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      jtag_step(i == 3, instruction[i], captured[i]);
    jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
  endtask

  task automatic jtag_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit unused;
    data_out = 0;
    jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
    jtag_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      jtag_step(i == length - 1, data_in[i], data_out[i]);
    jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
  endtask

  // From Exit1 through Pause and Exit2 to Shift, or to Update when update is set. TDO must be 0
  // in all of these states.
  task automatic jtag_pause(input bit update);
    bit value;
    bit seen;
    seen = 0;
    jtag_step(0, 0, value);
    seen |= value;
    jtag_step(0, 0, value);
    seen |= value;
    jtag_step(1, 0, value);
    seen |= value;
    jtag_step(update, 0, value);
    seen |= value;
    if (seen)
      `BENCH_ERROR(("ERROR TDO is 1 outside Shift-IR and Shift-DR"))
  endtask

  // An IR or DR scan from Run-Test/Idle that goes from Capture straight to Exit1, and pauses
  // before the shift, after bit split - 1 and before the update
  task automatic jtag_scan_paused(input bit ir, input logic [63:0] data_in, input int length, input int split,
                                  output logic [63:0] data_out);
    bit value;
    data_out = 0;
    jtag_step(1, 0, value);
    if (ir)
      jtag_step(1, 0, value);
    jtag_step(0, 0, value);
    jtag_step(1, 0, value);
    if (value)
      `BENCH_ERROR(("ERROR TDO is 1 in Capture"))
    jtag_pause(0);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == split - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == split - 1)
        jtag_pause(0);
    end
    jtag_pause(1);
    jtag_step(0, 0, value);
  endtask

  // Measured window for full_rate_pct
  int window_offered [NCH_MAX];
  int window_expected [NCH_MAX];
  int window_ingress_jumps [NCH_MAX];
  int window_egress_jumps [NCH_MAX];
  int window_ingress_errors [NCH_MAX];
  int window_egress_errors [NCH_MAX];
  int window_target_offered [NCH_MAX];
  int window_target_expected [NCH_MAX];

  function automatic void window_open();
    for (int c = 0; c < nch; c++) begin
      window_offered[c] = offered_count[c];
      window_expected[c] = expected_count[c];
      window_ingress_jumps[c] = ingress_jumps[c];
      window_egress_jumps[c] = egress_jumps[c];
      window_ingress_errors[c] = ingress_errors[c];
      window_egress_errors[c] = egress_errors[c];
    end
  endfunction

  function automatic void window_close();
    for (int c = 0; c < nch; c++) begin
      window_target_offered[c] = offered_count[c];
      window_target_expected[c] = expected_count[c];
    end
  endfunction

  // A direction counts when the bytes of the window all went through, in order, with no error or jump
  function automatic real window_rate(bit report);
    int good;
    bit ingress_good;
    bit egress_good;
    good = 0;
    for (int c = 0; c < nch; c++) begin
      ingress_good = source_on[c] && ingress_state[c] == ALIGNED && ingress_start[c] <= window_offered[c]
                   && ingress_next[c] >= window_target_offered[c] && ingress_jumps[c] == window_ingress_jumps[c]
                   && ingress_errors[c] == window_ingress_errors[c];
      egress_good = source_on[c] && egress_state[c] == ALIGNED && egress_next[c] >= window_target_expected[c]
                  && window_target_expected[c] > window_expected[c]
                  && egress_jumps[c] == window_egress_jumps[c] && egress_errors[c] == window_egress_errors[c];
      good += ingress_good + egress_good;
      if (report && !(ingress_good && egress_good))
        $display("channel %0d short of full rate: ingress %0d (state %0d, byte %0d of %0d), egress %0d (state %0d, byte %0d of %0d)",
                 c, ingress_good, ingress_state[c], ingress_next[c], window_target_offered[c], egress_good,
                 egress_state[c], egress_next[c], window_target_expected[c]);
    end
    return 100.0 * good / (2 * nch);
  endfunction

  function automatic int sum(int values [NCH_MAX]);
    int total;
    total = 0;
    for (int c = 0; c < NCH_MAX; c++)
      total += values[c];
    return total;
  endfunction

  // Waits
  task automatic wait_rx_frames(int count);
    repeat (count)
      @(rx_frame_event);
  endtask

  task automatic wait_tx_frames(int count);
    repeat (count)
      @(tx_frame_event);
  endtask

  task automatic wait_us(real time_us);
    #(time_us * 1000.0);
  endtask

  function automatic logic [1:0] planned_mode(int c);
    return 2'(1 + c % 3);
  endfunction

  task automatic sources_start(int first, int last);
    for (int c = first; c <= last; c++) begin
      source_format(c, planned_mode(c));
      source_phase[c] = 32'(c) * 32'h0400_0000;
      source_on[c] = 1;
    end
  endtask

  // Writes the modes of a range of channels, then reads them back
  task automatic configure_channels(int first, int last, bit read_back);
    int write_id [NCH_MAX];
    int read_id [NCH_MAX];
    $display("%0.1f us: configuring channels %0d to %0d", $realtime / 1000.0, first, last);
    for (int c = first; c <= last; c++)
      write_id[c] = request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'(c), 32'(planned_mode(c)));
    if (read_back)
      for (int c = first; c <= last; c++)
        read_id[c] = request_add(OPCODE_READ, REG_CHANNEL_MODE + 16'(c), 0);
    for (int c = first; c <= last; c++)
      request_wait(write_id[c]);
    if (read_back)
      for (int c = first; c <= last; c++) begin
        request_wait(read_id[c]);
        if (request_result[read_id[c]] != 32'(planned_mode(c)))
          `BENCH_ERROR(("ERROR CHANNEL_MODE[%0d] reads %08h after writing %0d", c, request_result[read_id[c]],
                        planned_mode(c)))
      end
  endtask

  function automatic bit channel_live(int c);
    return source_on[c] && channel_mode[c] != MODE_OFF;
  endfunction

  // Waits until every live channel carries bytes both ways
  task automatic wait_streams(string when, int limit);
    bit ready;
    $display("%0.1f us: waiting for traffic %s", $realtime / 1000.0, when);
    for (int frame = 0; frame <= limit; frame++) begin
      ready = 1;
      for (int c = 0; c < nch; c++)
        if (channel_live(c) && (ingress_state[c] != ALIGNED || egress_state[c] != ALIGNED))
          ready = 0;
      if (ready)
        return;
      wait_tx_frames(1);
    end
    for (int c = 0; c < nch; c++)
      if (channel_live(c) && (ingress_state[c] != ALIGNED || egress_state[c] != ALIGNED))
        `BENCH_ERROR(("ERROR %s: channel %0d not carrying bytes after %0d frames (ingress state %0d, egress state %0d)",
                      when, c, limit, ingress_state[c], egress_state[c]))
  endtask

  task automatic wait_ingress(string when, int limit);
    bit ready;
    for (int frame = 0; frame <= limit; frame++) begin
      ready = 1;
      for (int c = 0; c < nch; c++)
        if (channel_live(c) && ingress_state[c] != ALIGNED)
          ready = 0;
      if (ready)
        return;
      wait_tx_frames(1);
    end
    `BENCH_ERROR(("ERROR %s: ingress not carrying bytes on every channel after %0d frames", when, limit))
  endtask

  // Every live direction must be carrying bytes again
  task automatic expect_traffic(string when, int frames);
    int ingress_before [NCH_MAX];
    int egress_before [NCH_MAX];
    wait_streams(when, 6);
    for (int c = 0; c < nch; c++) begin
      ingress_before[c] = ingress_carried[c];
      egress_before[c] = egress_carried[c];
    end
    wait_tx_frames(frames);
    for (int c = 0; c < nch; c++)
      if (channel_live(c)) begin
        if (ingress_carried[c] - ingress_before[c] < 8 * frames || ingress_state[c] != ALIGNED)
          `BENCH_ERROR(("ERROR %s: channel %0d ingress carried %0d bytes in %0d frames (state %0d)", when, c,
                        ingress_carried[c] - ingress_before[c], frames, ingress_state[c]))
        if (egress_carried[c] - egress_before[c] < 8 * frames || egress_state[c] != ALIGNED)
          `BENCH_ERROR(("ERROR %s: channel %0d egress carried %0d bytes in %0d frames (state %0d)", when, c,
                        egress_carried[c] - egress_before[c], frames, egress_state[c]))
      end
  endtask

  task automatic all_streams_may_jump(int frames);
    for (int c = 0; c < nch; c++) begin
      ingress_allow_jump(c, frames);
      egress_allow_jump(c, frames);
    end
  endtask

  // Power-up
  task automatic power_up(real core_ppm, real line_ppm, real trib_ppm);
    core_half = half_period(core_period, core_ppm);
    lrx_half = half_period(12.860, line_ppm);
    trib_half = half_period(51.440, trib_ppm);
    tck_half = half_period(40.0, 0.0);
    for (int c = 0; c < NCH_MAX; c++)
      client_ppm[c] = real'((c * 37) % 201 - 100);
    rst_n = 0;
    wait_us(0.5);
    rst_n = 1;
    if (nch == 0)
      find_channel_count();
    line_align();
  endtask

  task automatic find_channel_count();
    while (round_repeats < 2 && $realtime < 100000.0)
      @(posedge trib_clk);
    if (round_repeats < 2 || round_length - 1 < 48 || round_length - 1 > NCH_MAX) begin
      `BENCH_ERROR(("ERROR no steady tout round to take the channel count from (last round %0d slots)",
                    round_length))
      finish_bench();
    end
    set_geometry(round_length - 1);
    $display("tout rounds of %0d slots, so NCH is %0d: L %0d, P %0d, %0d packets a frame", slots, nch,
             container_length, payload_length, packets);
  endtask

  // Starts the receive frames at a fixed distance ahead of the transmit frames
  task automatic line_align();
    rx_enable = 0;
    wait (tx_locked);
    while (tx_count != FRAME_WORDS - rx_advance_words)
      @(posedge lrx_clk);
    rx_word = 0;
    rx_slot = 0;
    rx_cword = 0;
    rx_enable = 1;
  endtask

  // Runs
  task automatic run_workload();
    real rate;
    int inject_frame;
    power_up(20.0, 100.0, -50.0);
    check_source_marks = 1;
    sources_start(0, nch - 1);
    configure_channels(0, nch - 1, 1);
    wait_tx_frames(2);
    window_open();
    wait_tx_frames(2);
    window_close();
    wait_tx_frames(2);
    rate = window_rate(1);
    $display("FIGURE full_rate_pct %0.1f", rate);
    $display("%0d ingress and %0d egress bytes checked on %0d channels", sum(ingress_carried), sum(egress_carried),
             nch);
    if (rate < 100.0)
      `BENCH_ERROR(("ERROR full_rate_pct %0.1f", rate))
    for (int c = 0; c < nch; c++)
      if (egress_marks[c] == 0)
        `BENCH_ERROR(("ERROR channel %0d sent no tout_sync in the run", c))

    // Two starts off the count in successive containers, after one with its phase taken out.
    // The injected starts have no ingress mark, so the source check ends here.
    check_source_marks = 0;
    check(REG_TX_UNDERRUNS, 0);
    check(REG_STATUS, 32'h7);
    check(REG_PACKET_ERRORS, 0);
    check(REG_PACKET_DROPS, 0);
    check(REG_SOF_ERRORS, 0);
    for (int step = 0; step < 3; step++) begin
      @(rx_frame_event);
      for (int c = 0; c < nch; c++)
        phase_inject(c, step);
    end
    inject_frame = rx_frames;
    checks_wait();
    while (rx_frames < inject_frame + 3)
      @(rx_frame_event);
    for (int c = 0; c < nch; c++)
      if (phase_injected[c] != 2)
        `BENCH_ERROR(("ERROR channel %0d took %0d of the 2 injected phases", c, phase_injected[c]))
    sync_slots_missing();
  endtask

  // One to three rounds in a row without their sync slot, in six places. Their bytes must
  // still reach the line, with no jump in the stream.
  task automatic sync_slots_missing();
    int offered_before [NCH_MAX];
    int offered_after [NCH_MAX];
    int ingress_jumps_before [NCH_MAX];
    int skipped;
    for (int c = 0; c < nch; c++) begin
      offered_before[c] = offered_count[c];
      ingress_jumps_before[c] = ingress_jumps[c];
    end
    skipped = 0;
    for (int place = 0; place < 6; place++) begin
      while (in_slot != 1)
        @(posedge trib_clk);
      sync_skip = place % 3 + 1;
      skipped += sync_skip;
      repeat ((sync_skip + 8) * slots)
        @(posedge trib_clk);
    end
    for (int c = 0; c < nch; c++)
      offered_after[c] = offered_count[c];
    $display("%0.1f us: %0d rounds sent without their sync slot", $realtime / 1000.0, skipped);
    wait_tx_frames(3);
    for (int c = 0; c < nch; c++)
      if (ingress_state[c] != ALIGNED || ingress_next[c] < offered_after[c]
          || ingress_start[c] > offered_before[c] || ingress_jumps[c] != ingress_jumps_before[c])
        `BENCH_ERROR(("ERROR channel %0d: bytes of rounds without a sync slot lost at ingress (state %0d, byte %0d of %0d, %0d jumps)",
                      c, ingress_state[c], ingress_next[c], offered_after[c],
                      ingress_jumps[c] - ingress_jumps_before[c]))
  endtask

  // Phase 0 first, so the last true start has left the egress store (about 32 bytes) when the
  // second injected start arrives. The first must still wait there then, and must be gone
  // before the next true start arrives, so the deframer never holds more than three pending starts.
  function automatic void phase_inject(int c, int step);
    int phase;
    case (channel_mode[c])
      MODE_E1: phase = 16;
      MODE_T1: phase = 8;
      default: phase = 20;
    endcase
    inject_next[c] = INJECT_PHASE;
    inject_phase_next[c] = step == 0 ? 0 : step == 1 ? phase : phase / 2;
  endfunction

  // Reads the counters of a channel range and compares them with the monitor model
  task automatic expect_monitor_counts(int first, int last);
    int framing_id [NCH_MAX];
    int crc_id [NCH_MAX];
    int alarm_id [NCH_MAX];
    for (int c = first; c <= last; c++) begin
      framing_id[c] = request_add(OPCODE_READ, error_count_address(c, COUNT_FRAMING), 0);
      crc_id[c] = request_add(OPCODE_READ, error_count_address(c, COUNT_CRC), 0);
      alarm_id[c] = request_add(OPCODE_READ, REG_CHANNEL_ALARM + 16'(c), 0);
    end
    for (int c = first; c <= last; c++) begin
      request_wait(alarm_id[c]);
      if (!monitor_on[c])
        continue;
      $display("channel %0d mode %0d: framing %0d (model %0d), CRC %0d (model %0d), alarm %01h (model loss %0d)",
               c, channel_mode[c], request_result[framing_id[c]], monitor[c].framing_events,
               request_result[crc_id[c]], monitor[c].crc_events, request_result[alarm_id[c]],
               monitor_loss(monitor[c]));
      if (request_result[framing_id[c]] != monitor[c].framing_events)
        `BENCH_ERROR(("ERROR channel %0d counts %0d framing events, the model %0d", c,
                      request_result[framing_id[c]], monitor[c].framing_events))
      if (request_result[crc_id[c]] != monitor[c].crc_events)
        `BENCH_ERROR(("ERROR channel %0d counts %0d CRC events, the model %0d", c, request_result[crc_id[c]],
                      monitor[c].crc_events))
      if (request_result[alarm_id[c]][ALARM_INGRESS_FRAME] != monitor_loss(monitor[c]))
        `BENCH_ERROR(("ERROR channel %0d loss alarm %0d, the model %0d", c,
                      request_result[alarm_id[c]][ALARM_INGRESS_FRAME], monitor_loss(monitor[c])))
    end
  endtask

  task automatic wait_injections(int first, int last);
    for (int c = first; c <= last; c++)
      while (source[c].pending_framing > 0 || source[c].pending_block > 0)
        @(posedge trib_clk);
    wait_us(5.0);
  endtask

  task automatic inject(int c, int kind, int count);
    if (kind == INJECT_BLOCK) begin
      source[c].pending_block += count;
    end else begin
      source[c].pending_type = kind;
      source[c].pending_framing += count;
    end
  endtask

  // Channels 0 to 7: E1 on 0, 3, 6, T1 on 1, 4, 7, VC-12 on 2, 5. The errors start at once,
  // so some fall before the monitor is in frame, where the model says they count nothing.
  task automatic run_framing();
    time_limit_us = 5000.0;
    power_up(-30.0, -80.0, 40.0);
    sources_start(0, 7);
    misplaced_start(10, MODE_E1);
    misplaced_start(11, MODE_T1);
    configure_channels(0, 7, 0);
    fork
      framing_errors();
      misplaced_compare(10);
      misplaced_compare(11);
    join
  endtask

  task automatic framing_errors();
    inject(6, INJECT_BLOCK, 1);
    inject(5, INJECT_BLOCK, 1);
    inject(1, INJECT_FPS, 1);
    for (int round = 0; round < 3; round++) begin
      inject(0, round == 1 ? INJECT_NFAS : INJECT_FAS, 1);
      inject(3, round == 1 ? INJECT_FAS : INJECT_NFAS, 1);
      wait_injections(0, 7);
    end
    for (int c = 8; c < 10; c++) begin
      check(error_count_address(c, COUNT_FRAMING), 0);
      check(REG_CHANNEL_ALARM + 16'(c), 0);
    end
    expect_monitor_counts(0, 7);
    checks_wait();
  endtask

  // A channel for the CRC compare at a misplaced mark. It runs at the full bus rate, which
  // overflows its stores, and its first frames are short until the monitor has its alignment,
  // so neither its streams nor its phases are checked.
  task automatic misplaced_start(int c, logic [1:0] mode);
    source_format(c, mode);
    source[c].short_frames = 1 << 20;
    source_burst[c] = 1;
    source_on[c] = 1;
    ingress_allow_jump(c, 1 << 20);
    egress_allow_jump(c, 1 << 20);
    ingress_phase_from[c] = 1 << 30;
    void'(request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'(c), 32'(mode)));
  endtask

  // Whole frames from the last frame of a block once the monitor has its alignment (E1
  // multiframe found, T1 past the hunt), so the next block is taken in full. The first whole
  // frame starts at a misplaced mark, which must not fall on that block's first byte. Then a
  // C bit of the following compare is inverted and its frame starts at a misplaced mark. The
  // model counts no CRC event there, and the chip must not either.
  task automatic misplaced_compare(int c);
    logic [1:0] mode;
    mode = source[c].mode;
    forever begin
      @(posedge trib_clk);
      if (!monitor_on[c])
        continue;
      if (mode == MODE_E1 && monitor[c].multiframe == MULTIFRAME_FOUND && monitor[c].frame % 8 == 6)
        break;
      if (mode == MODE_T1 && monitor[c].align != ALIGN_HUNT && monitor[c].frame == 23)
        break;
    end
    source[c].short_frames = 0;
    $display("%0.1f us: channel %0d aligned on short frames", $realtime / 1000.0, c);

    while (!(monitor[c].done_full && monitor_loss(monitor[c]) == 0
             && (mode == MODE_E1 ? monitor[c].frame % 8 < 4 : monitor[c].frame < 14)))
      @(posedge trib_clk);
    source[c].misplaced_step = 1;
    while (!(source[c].misplaced_step == 2 && source[c].position > 0
             && (mode == MODE_E1 ? source[c].frame % 8 == 5 : source[c].frame == 20)))
      @(posedge trib_clk);
    if (!monitor[c].done_full || monitor_loss(monitor[c]))
      `BENCH_ERROR(("ERROR channel %0d: the CRC compare under test would not be made", c))
    while (source[c].misplaced_step != 3)
      @(posedge trib_clk);
    $display("%0.1f us: channel %0d marked byte %0d of frame %0d, framing %0d, CRC %0d (model)", $realtime / 1000.0,
             c, mode == MODE_E1 ? 7 : 5, source[c].frame + (mode == MODE_T1), monitor[c].framing_events,
             monitor[c].crc_events);

    // E1 loses its alignment on the grid the mark shifted, and raises no event in the hunt
    for (int k = 0; k < 12 * 32 && mode == MODE_E1 && monitor[c].align == ALIGN_IN_FRAME; k++)
      repeat (slots)
        @(posedge trib_clk);
    repeat (4 * slots)
      @(posedge trib_clk);
    expect_monitor_counts(c, c);
    checks_wait();
  endtask

  // The full framing check: CRC-4, ESF and BIP-2 need many client multiframes
  task automatic run_framing_long();
    time_limit_us = 18000.0;
    power_up(-30.0, -80.0, 40.0);
    sources_start(0, 7);
    configure_channels(0, 7, 0);
    wait_tx_frames(50);
    for (int round = 0; round < 3; round++) begin
      inject(0, INJECT_FAS, 1);
      inject(3, INJECT_NFAS, 1);
      inject(6, INJECT_BLOCK, 1);
      inject(1, INJECT_FPS, 1);
      inject(4, INJECT_BLOCK, 1);
      inject(2, INJECT_BLOCK, 1);
      inject(5, INJECT_BLOCK, 1);
      wait_tx_frames(24);
    end
    wait_injections(0, 7);
    expect_monitor_counts(0, 7);
    checks_wait();
    inject(0, INJECT_FAS, 3);
    wait_injections(0, 7);
    expect_monitor_counts(0, 7);
    checks_wait();
  endtask

  // Two-bit errors, all-zero overheads and Cn 65 with a good CRC in turn, every frame, on
  // channels that are off
  bit off_channel_faults = 0;

  task automatic off_channel_overheads(int first, int last);
    for (int frame = 0; off_channel_faults; frame++) begin
      for (int c = first; c <= last; c++) begin
        case ((frame + c) % 3)
          0: inject_next[c] = INJECT_DOUBLE;
          1: inject_next[c] = INJECT_ZERO;
          default: inject_next[c] = INJECT_OVERSIZE;
        endcase
        inject_bit_next[c] = frame + c;
      end
      @(rx_frame_event);
    end
  endtask

  // Channels 0 to 5, with faults on the overheads the chip receives. They start once the
  // first containers are back, so the egress check covers them when it lines up. Channels 6
  // to 11 are off and get faults too, which must raise no count or alarm.
  task automatic run_overhead();
    power_up(10.0, 60.0, -20.0);
    sources_start(0, 5);
    configure_channels(0, 5, 0);
    check_range(REG_DROPPED_WORDS, 1, 3 * FRAME_WORDS);
    checks_wait();
    wait_ingress("before the faults", 4);
    @(rx_frame_event);
    off_channel_faults = 1;
    fork
      off_channel_overheads(6, 11);
    join_none
    inject_next[0] = INJECT_SINGLE;
    inject_bit_next[0] = 13;
    inject_next[1] = INJECT_SINGLE;
    inject_bit_next[1] = 3;
    inject_next[2] = INJECT_DOUBLE;
    inject_bit_next[2] = 2;
    inject_next[3] = INJECT_ZERO;
    inject_next[4] = INJECT_OVERSIZE;
    sof_extra_next = 51 * slots + 3;
    @(rx_frame_event);
    inject_next[0] = INJECT_DOUBLE;
    inject_bit_next[0] = 5;
    inject_next[5] = INJECT_SINGLE;
    inject_bit_next[5] = 20;
    inject_next[1] = INJECT_ZERO;
    wait_rx_frames(2);
    for (int c = 0; c < 6; c++) begin
      check(error_count_address(c, COUNT_OVERHEAD), overhead_lost[c]);
      check(REG_CHANNEL_ALARM + 16'(c), 0, 32'h8);
    end
    for (int c = 6; c < 12; c++) begin
      check(error_count_address(c, COUNT_OVERHEAD), 0);
      check(REG_CHANNEL_ALARM + 16'(c), 0);
    end
    check(REG_SOF_ERRORS, 1);
    check(REG_DROPPED_WORDS, 0);
    check(REG_STATUS, 32'h7);
    checks_wait();
    off_channel_faults = 0;
    for (int c = 6; c < 12; c++)
      if (overhead_lost[c] < 4)
        `BENCH_ERROR(("ERROR off channel %0d got only %0d bad overheads", c, overhead_lost[c]))
    $display("overheads corrected %0d %0d %0d %0d %0d %0d, lost %0d %0d %0d %0d %0d %0d", overhead_corrected[0],
             overhead_corrected[1], overhead_corrected[2], overhead_corrected[3], overhead_corrected[4],
             overhead_corrected[5], overhead_lost[0], overhead_lost[1], overhead_lost[2], overhead_lost[3],
             overhead_lost[4], overhead_lost[5]);
    wait_streams("after the faults", 6);
    wait_tx_frames(1);
  endtask

  task automatic run_packets();
    int id;
    int burst_first;
    int answered;
    int dropped;
    power_up(-10.0, 30.0, 60.0);
    sources_start(0, 3);
    configure_channels(0, 3, 0);

    // An all-zero configuration slot, then in one frame a packet with a bad CRC, an idle one
    // with content, and requests the register map does not take
    config_zero_next = 1;
    @(rx_frame_event);
    id = request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'd10, 32'(MODE_E1));
    request_bad_crc[id] = 1;
    id = request_add(OPCODE_IDLE, REG_CHANNEL_MODE + 16'd11, 32'(MODE_T1));
    check(REG_CHANNEL_MODE + 16'd10, 0);
    check(REG_CHANNEL_MODE + 16'd11, 0);
    check(16'h7777, 0);
    id = request_add(8'h05, REG_CHIP_ID, 32'h1234_5678);
    id = request_add(OPCODE_WRITE, REG_CHIP_ID, 32'h0);
    id = request_add(OPCODE_WRITE, error_count_address(0, COUNT_FRAMING), 32'h0);
    id = request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'(nch), 32'h1);
    check(REG_CHIP_ID, CHIP_ID_VALUE);
    checks_wait();
    request_wait(id);

    // More requests than the response queue holds, all in one frame
    burst_first = request_added;
    for (int k = 0; k < packets; k++) begin
      id = request_add(OPCODE_READ, REG_CHANNEL_MODE + 16'(k), 0);
      request_burst[id] = 1;
      request_may_drop[id] = 1;
    end
    wait_tx_frames(3);
    void'(requests_resolve());
    answered = 0;
    for (int k = burst_first; k < burst_first + packets; k++)
      answered += !request_dropped[k];
    dropped = packets - answered;
    $display("burst of %0d requests: %0d answered, %0d dropped", packets, answered, dropped);
    if (answered < RESPONSE_QUEUE || dropped == 0)
      `BENCH_ERROR(("ERROR burst of %0d requests gave %0d answers", packets, answered))
    check(REG_PACKET_DROPS, dropped);
    check(REG_PACKET_ERRORS, 2);
    check(REG_PACKET_ERRORS, 0);
    checks_wait();

    // A slot with one packet more than K, all good reads, is rejected whole, so any answer is
    // an error
    config_count_next = packets + 1;
    @(rx_frame_event);
    for (int k = 0; k <= packets; k++) begin
      id = request_add(OPCODE_READ, REG_CHIP_ID, 0);
      request_answered[id] = 0;
    end
    @(rx_frame_event);
    if (request_sent != request_added)
      `BENCH_ERROR(("ERROR %0d of the %0d packets of the oversized slot not sent", request_added - request_sent,
                    packets + 1))
    check(REG_PACKET_ERRORS, 1);
    check(REG_PACKET_DROPS, 0);
    checks_wait();
  endtask

  task automatic run_config();
    int first_id [NCH_MAX];
    int second_id [NCH_MAX];
    int framing_total [NCH_MAX];
    int carried;
    power_up(30.0, -40.0, -70.0);
    sources_start(0, 7);
    check(REG_CHIP_ID, CHIP_ID_VALUE);
    check(REG_NCH, nch);
    check(REG_CONTROL, 0);
    check(REG_STATUS, 32'h7);
    check(REG_TX_UNDERRUNS, 0);
    check(REG_PACKET_ERRORS, 0);
    check(REG_CHANNEL_MODE + 16'(nch - 1), 0);
    configure_channels(0, 7, 1);
    checks_wait();
    wait_ingress("before the mode changes", 4);

    // Mode changes in mid-traffic
    void'(request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'd3, 32'(MODE_OFF)));
    void'(request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'd4, 32'(MODE_VC12)));
    check(REG_CHANNEL_MODE + 16'd3, 32'(MODE_OFF));
    checks_wait();
    expect_off_from[3] = tx_frames + 2;
    source_format(4, MODE_VC12);
    ingress_phase_from[4] = offered_count[4] + client_frame_bytes(MODE_VC12);
    egress_mark_from[4] = expected_count[4] + 4 * nominal_cn(MODE_VC12);

    // Read-and-clear of framing counters while errors arrive, once the monitors are in frame
    while (monitor[0].align != ALIGN_IN_FRAME || monitor[6].align != ALIGN_IN_FRAME)
      @(posedge trib_clk);
    for (int c = 0; c < nch; c++)
      framing_total[c] = 0;
    for (int round = 0; round < 4; round++) begin
      inject(0, round % 2 ? INJECT_NFAS : INJECT_FAS, 1);
      inject(6, round % 2 ? INJECT_FAS : INJECT_NFAS, 1);
      first_id[round] = request_add(OPCODE_READ, error_count_address(0, COUNT_FRAMING), 0);
      second_id[round] = request_add(OPCODE_READ, error_count_address(6, COUNT_FRAMING), 0);
      if (round == 1) begin
        expect_off_from[3] = 1 << 30;
        void'(request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'd3, 32'(MODE_E1)));
        carried = ingress_carried[3];
      end
      wait_tx_frames(1);
    end
    wait_injections(0, 7);
    first_id[4] = request_add(OPCODE_READ, error_count_address(0, COUNT_FRAMING), 0);
    second_id[4] = request_add(OPCODE_READ, error_count_address(6, COUNT_FRAMING), 0);
    for (int round = 0; round < 5; round++) begin
      request_wait(first_id[round]);
      request_wait(second_id[round]);
      framing_total[0] += request_result[first_id[round]];
      framing_total[6] += request_result[second_id[round]];
    end
    for (int c = 0; c < 7; c += 6) begin
      $display("channel %0d framing events read %0d, injected %0d, model %0d", c, framing_total[c],
               source[c].framing_injected, monitor[c].framing_events);
      if (framing_total[c] != monitor[c].framing_events)
        `BENCH_ERROR(("ERROR channel %0d: framing reads add up to %0d, the model counts %0d", c, framing_total[c],
                      monitor[c].framing_events))
    end

    // Channel 3 was switched on again three frames ago and must be carrying bytes
    if (ingress_carried[3] - carried < nominal_cn(MODE_E1) || ingress_state[3] != ALIGNED)
      `BENCH_ERROR(("ERROR channel 3 carried %0d bytes in the frames after it was switched on again",
                    ingress_carried[3] - carried))
    if (switches_done[4] != 1 || ingress_state[4] != ALIGNED)
      `BENCH_ERROR(("ERROR channel 4 did not realign on the VC-12 client after its mode change"))

    // BIP-2 errors on VC-12 channel 5 in frame. A block error counts only once the monitor has
    // a whole multiframe behind it, so blocks go in until the model counts one.
    while (monitor[5].align != ALIGN_IN_FRAME)
      @(posedge trib_clk);
    for (int attempt = 0; attempt < 4 && monitor[5].crc_events == 0; attempt++) begin
      inject(5, INJECT_BLOCK, 1);
      wait_injections(5, 5);
      for (int k = 0; k < 30 && monitor[5].crc_events == 0; k++)
        wait_us(20.0);
    end
    if (monitor[5].crc_events == 0)
      `BENCH_ERROR(("ERROR channel 5: no BIP-2 error counted by the model"))
    wait_us(5.0);
    expect_monitor_counts(5, 5);
    checks_wait();
  endtask

  // A core reset in mid-traffic, with a byte, a word and a packet in the first cycle after it
  task automatic run_reset_core();
    int id;
    int counted;
    real release_time;
    power_up(-60.0, 90.0, 10.0);
    sources_start(0, 5);
    configure_channels(0, 5, 0);
    wait_ingress("before the reset", 4);

    // Release just before a sync slot, so the count of bytes dropped during the pass is known
    while (in_slot != slots - 4)
      @(posedge trib_clk);
    rst_n = 0;
    tx_break = 1;
    egress_round_break = 1;
    rx_enable = 0;
    tributary_quiet = 1;
    for (int c = 0; c < nch; c++) begin
      channel_mode[c] = MODE_OFF;
      ever_enabled[c] = 0;
      ingress_restart(c);
      egress_restart(c);
      rx_cn[c] = 0;
    end
    repeat (6)
      @(posedge trib_clk);
    #3;
    rst_n = 1;
    release_time = $realtime;

    // Bytes sampled on the first trib_clk edges, words from the first lrx_clk cycle
    offer_first_cycle = 1;
    @(posedge lrx_clk);
    #1;
    rx_word = 0;
    rx_slot = 0;
    rx_cword = 0;
    rx_enable = 1;
    id = request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'd5, 32'(MODE_E1));
    request_answered[id] = 0;
    repeat (4) begin
      @(posedge trib_clk);
      offer_first_cycle = 1;
    end
    @(posedge trib_clk);
    offer_first_cycle = 0;

    // Bytes after the first sync slot and well inside the pass are dropped and counted
    counted = 0;
    for (int c = 0; c < nch; c++)
      counted -= offered_count[c];
    while ($realtime < release_time + 400.0)
      @(posedge trib_clk);
    tributary_quiet = 0;
    while ($realtime < release_time + 1600.0)
      @(posedge trib_clk);
    tributary_quiet = 1;
    for (int c = 0; c < nch; c++)
      counted += offered_count[c];
    wait_us(2.0);
    tributary_quiet = 0;
    for (int c = 0; c < nch; c++)
      ingress_floor[c] = offered_count[c];

    wait_tx_frames(1);
    tx_break = 0;
    egress_round_break = 0;
    check(REG_STATUS, 32'h1, 32'h1);
    check(REG_DROPPED_BYTES, counted);
    check(REG_CHANNEL_MODE + 16'd5, 0);
    check_range(REG_DROPPED_WORDS, FRAME_WORDS - 12, FRAME_WORDS);
    checks_wait();
    configure_channels(0, 5, 0);
    expect_traffic("after the core reset", 1);
  endtask

  // Channels 8 and up carry E1, VC-12, T1, VC-12 and VC-12 in turn at the nominal rate, so
  // every E1 and T1 container brings a phase and every fourth VC-12 one. VC-12 gets 24 of the
  // 40 channels because its 140-byte frame has a start among a channel's stored bytes only now
  // and then. Its clients start 5 or 6 bytes apart in their frame, because in step they would
  // all have a start in the egress store at once or none at all.
  function automatic logic [1:0] nominal_mode(int c);
    case (c % 5)
      0: return MODE_E1;
      2: return MODE_T1;
      default: return MODE_VC12;
    endcase
  endfunction

  function automatic void nominal_channels_configure();
    int vc12_total;
    int vc12_count;
    vc12_total = 0;
    vc12_count = 0;
    for (int c = 8; c < nch; c++)
      if (nominal_mode(c) == MODE_VC12)
        vc12_total++;
    for (int c = 8; c < nch; c++) begin
      client_ppm[c] = 0.0;
      source_format(c, nominal_mode(c));
      if (nominal_mode(c) == MODE_VC12) begin
        source[c].position = vc12_count * client_frame_bytes(MODE_VC12) / vc12_total;
        vc12_count++;
      end
      source_phase[c] = 32'(c) * 32'h0400_0000;
      void'(request_add(OPCODE_WRITE, REG_CHANNEL_MODE + 16'(c), 32'(nominal_mode(c))));
    end
  endfunction

  function automatic void nominal_sources_on();
    for (int c = 8; c < nch; c++)
      source_on[c] = 1;
  endfunction

  function automatic void nominal_channels_skip(int frames);
    for (int c = 8; c < nch; c++) begin
      ingress_allow_jump(c, frames);
      egress_allow_skip(c, frames);
      egress_marks_found[c] = egress_marks[c] > 0;
    end
  endfunction

  // Waits until the marks of every channel from 8 on are checked again after a gap
  task automatic marks_wait(string when, int limit);
    bit ready;
    for (int frame = 0; frame <= limit; frame++) begin
      ready = 1;
      for (int c = 8; c < nch; c++)
        if (egress_mark_wait[c] || !egress_marks_found[c]
            || (egress_gap_from[c] <= expected_count[c] && !egress_gap_anchored[c]))
          ready = 0;
      if (ready)
        return;
      wait_tx_frames(1);
    end
    `BENCH_ERROR(("ERROR %s: marks not checked on every channel from 8 on after %0d frames", when, limit))
  endtask

  // Every other group of five channels from 8 on gets phase 0 in good overheads, so its
  // starts are counted on from the last named one. An uncorrectable overhead would do the same,
  // but the deframer keeps the old Cn for it, and with Cn alternating as E1's does it then
  // writes stuff bytes, whose run of zeros on tout hides the bytes that a reset loses.
  bit kept_faults = 0;

  function automatic bit kept_faulted(int c);
    return c >= 8 && (c / 5) % 2 == 1;
  endfunction

  task automatic kept_faults_run();
    kept_faults = 1;
    while (kept_faults) begin
      for (int c = 8; c < nch; c++)
        if (kept_faulted(c)) begin
          inject_next[c] = INJECT_PHASE;
          inject_phase_next[c] = 0;
        end
      @(rx_frame_event);
    end
  endtask

  function automatic void kept_faults_stop();
    kept_faults = 0;
    for (int c = 8; c < nch; c++)
      inject_next[c] = INJECT_NONE;
  endfunction

  // Starts of the bytes written so far that leave tout from after_time on are counted per mode
  function automatic void kept_window_open(real after_time);
    kept_faults_stop();
    for (int c = 8; c < nch; c++) begin
      kept_before[c] = expected_count[c];
      kept_named[c] = 0;
      kept_counted[c] = 0;
    end
    kept_after = after_time;
  endfunction

  // The 24 VC-12 clients lie 5 or 6 bytes apart in their frame, so stores that hold 24 bytes
  // of each have four of their starts, and at the pacer's fill of 32 five or six
  localparam int KEPT_VC12_MIN = 4;

  // Every mode must have sent a named and a counted stored start, or part of its check saw nothing
  function automatic void kept_window_close(string event_name);
    int named [4];
    int counted [4];
    named = '{0, 0, 0, 0};
    counted = '{0, 0, 0, 0};
    for (int c = 8; c < nch; c++) begin
      named[channel_mode[c]] += kept_named[c];
      counted[channel_mode[c]] += kept_counted[c];
    end
    $display("stored frame starts sent after the %s, named and counted: E1 %0d and %0d, T1 %0d and %0d, VC-12 %0d and %0d",
             event_name, named[MODE_E1], counted[MODE_E1], named[MODE_T1], counted[MODE_T1], named[MODE_VC12],
             counted[MODE_VC12]);
    for (int mode = int'(MODE_E1); mode <= MODE_VC12; mode++) begin
      if (named[mode] == 0)
        `BENCH_ERROR(("ERROR no stored start of a %s channel named by a phase was sent after the %s",
                      mode_name(2'(mode)), event_name))
      if (counted[mode] == 0)
        `BENCH_ERROR(("ERROR no stored start of a %s channel counted from a phase was sent after the %s",
                      mode_name(2'(mode)), event_name))
    end
    if (named[MODE_VC12] + counted[MODE_VC12] < KEPT_VC12_MIN)
      `BENCH_ERROR(("ERROR %0d stored VC-12 starts were sent after the %s, fewer than %0d",
                    named[MODE_VC12] + counted[MODE_VC12], event_name, KEPT_VC12_MIN))
    kept_after = 1.0e30;
  endfunction

  // Bytes written after the line gap and before the first named start, counted per mode
  function automatic void gap_window_close();
    int bytes [4];
    int channels [4];
    bytes = '{0, 0, 0, 0};
    channels = '{0, 0, 0, 0};
    for (int c = 8; c < nch; c++) begin
      bytes[channel_mode[c]] += gap_unmarked_bytes[c];
      if (gap_unmarked_bytes[c] > 0)
        channels[channel_mode[c]]++;
      egress_gap_unmarked[c] = 0;
    end
    $display("bytes written after the line gap that left before the first named start, on channels: E1 %0d on %0d, T1 %0d on %0d, VC-12 %0d on %0d",
             bytes[MODE_E1], channels[MODE_E1], bytes[MODE_T1], channels[MODE_T1], bytes[MODE_VC12],
             channels[MODE_VC12]);
    for (int mode = int'(MODE_E1); mode <= MODE_VC12; mode++)
      if (bytes[mode] == 0)
        `BENCH_ERROR(("ERROR %s: no byte written after the line gap left before the first named start",
                      mode_name(2'(mode))))
  endfunction

  // LINE_RESET in mid-traffic. The pulse follows the end of the frame that carries the
  // response, so a request sent right after the response is still answered. Later the
  // deframer returns to hunt.
  task automatic run_reset_line();
    real cut_time;
    real gap_time;
    int reset_id;
    int before_id;
    int lost_id;
    int frame;
    int words;
    time_limit_us = 4600.0;
    power_up(50.0, -100.0, 0.0);
    sources_start(0, 7);
    configure_channels(0, 7, 0);
    nominal_channels_configure();
    nominal_sources_on();
    while (request_sent < request_added)
      @(rx_frame_event);
    wait_streams("before the reset", 6);
    wait_tx_frames(8);

    // Clears the words dropped by the start-up hunt
    check_range(REG_DROPPED_WORDS, 0, 2 * FRAME_WORDS);

    fork
      kept_faults_run();
    join_none
    reset_id = request_add(OPCODE_WRITE, REG_CONTROL, 32'd1 << CONTROL_LINE_RESET);
    request_wait(reset_id);
    before_id = request_add(OPCODE_READ, REG_NCH, 0);
    tx_break = 1;
    all_streams_may_jump(5);
    nominal_channels_skip(8);
    frame = tx_frames;
    while (tx_frames == frame)
      @(posedge ltx_clk);
    cut_time = tx_frame_time;

    // Bytes from here on may be lost in the gap
    kept_window_open(cut_time);
    for (int c = 8; c < nch; c++)
      egress_gap_from[c] = expected_count[c];

    $display("LINE_RESET answered at %0.3f us, the frame carrying it ended at %0.3f us",
             request_done_time[reset_id] / 1000.0, cut_time / 1000.0);

    // A request that arrives during the pulse or in hunt is lost
    wait_us(0.5);
    lost_id = request_add(OPCODE_READ, REG_CHIP_ID, 0);
    request_answered[lost_id] = 0;
    while ($realtime < cut_time + 256.0 * core_period + 500.0)
      @(posedge lrx_clk);
    words = FRAME_WORDS - rx_word;
    @(rx_frame_event);
    check(REG_STATUS, 32'h3, 32'h3);
    check_range(REG_DROPPED_WORDS, words - 8, words + 8);
    check(REG_SOF_ERRORS, 0);
    checks_wait();
    request_wait(before_id);
    if (request_done[before_id] && request_result[before_id] != nch)
      `BENCH_ERROR(("ERROR read sent before the line reset answered %08h", request_result[before_id]))
    tx_break = 0;
    expect_traffic("after the line reset", 1);
    kept_window_close("line reset");

    // Then three frames come without lrx_sof, so the deframer hunts through the third. No
    // request may go out in that frame.
    marks_wait("before the line gap", 6);
    fork
      kept_faults_run();
    join_none
    sof_withheld = 3;
    wait_rx_frames(3);
    gap_time = $realtime;
    all_streams_may_jump(6);
    nominal_channels_skip(6);
    kept_window_open(gap_time);
    for (int c = 8; c < nch; c++) begin
      egress_gap_from[c] = expected_count[c];
      egress_gap_anchored[c] = 0;
      egress_gap_unmarked[c] = 1;
      gap_unmarked_bytes[c] = 0;
    end
    wait_rx_frames(1);
    $display("lrx_sof withheld from three frames, the deframer hunted from %0.1f us", gap_time / 1000.0);
    check_range(REG_DROPPED_WORDS, FRAME_WORDS - 1, FRAME_WORDS);
    check(REG_SOF_ERRORS, 0);
    check(REG_STATUS, 32'h7);
    checks_wait();
    // A channel that underran in the gap waits for a fill of 32, more than a frame for T1
    expect_traffic("after the line gap", 2);
    marks_wait("after the line gap", 5);
    gap_window_close();
    kept_window_close("line gap");
  endtask

  task automatic run_reset_trib();
    int id;
    int frame;
    time_limit_us = 4000.0;
    power_up(-20.0, 70.0, 90.0);
    sources_start(0, 7);
    configure_channels(0, 7, 0);
    nominal_channels_configure();
    while (request_sent < request_added)
      @(rx_frame_event);
    wait_streams("before the reset", 6);

    id = request_add(OPCODE_WRITE, REG_CONTROL, 32'd1 << CONTROL_TRIB_RESET);
    request_wait(id);
    all_streams_may_jump(5);
    egress_round_break = 1;
    frame = tx_frames;
    while (tx_frames == frame)
      @(posedge ltx_clk);
    $display("TRIB_RESET answered at %0.3f us, the frame carrying it ended at %0.3f us",
             request_done_time[id] / 1000.0, tx_frame_time / 1000.0);
    forbidden_start = tx_frame_time + 200.0;
    forbidden_end = tx_frame_time + 2000.0;
    quiet_start = tx_frame_time + 300.0;
    quiet_end = tx_frame_time + 2000.0;
    wait_us(5.0);
    egress_round_break = 0;

    // Then the clients of channels 8 and up start, for a second pulse in which their stored
    // bytes must keep their marks. They are held back until now because the first pulse's
    // quiet windows assume that tout is 0 from 0.3 us after the frame end, and with every
    // channel busy it was seen active 0.315 us after it. The second pulse's windows are not
    // checked.
    nominal_sources_on();
    check(REG_STATUS, 32'h7);
    checks_wait();
    expect_traffic("after the tributary reset", 1);
    wait_streams("before the second reset", 6);
    wait_tx_frames(8);
    fork
      kept_faults_run();
    join_none
    id = request_add(OPCODE_WRITE, REG_CONTROL, 32'd1 << CONTROL_TRIB_RESET);
    request_wait(id);
    all_streams_may_jump(5);
    nominal_channels_skip(5);
    egress_round_break = 1;
    frame = tx_frames;
    while (tx_frames == frame)
      @(posedge ltx_clk);
    kept_window_open(tx_frame_time + 256.0 * core_period);
    $display("second TRIB_RESET answered at %0.3f us, the frame carrying it ended at %0.3f us",
             request_done_time[id] / 1000.0, tx_frame_time / 1000.0);
    wait_us(5.0);
    egress_round_break = 0;
    expect_traffic("after the second tributary reset", 2);
    kept_window_close("second tributary reset");
  endtask

  // The line clock stops for a while, which only pauses the line. Then the core clock stops,
  // which empties the transmit FIFO.
  task automatic run_underrun();
    power_up(0.0, 100.0, -100.0);
    sources_start(0, 5);
    configure_channels(0, 5, 0);
    wait_ingress("before the clock stops", 4);

    while (tx_count != FRAME_WORDS / 2)
      @(posedge ltx_clk);
    lrx_running = 0;
    wait_us(3.0);
    lrx_running = 1;
    check(REG_TX_UNDERRUNS, 0);
    check(REG_SOF_ERRORS, 0);
    checks_wait();

    // The receive FIFO overflows while the core clock is stopped, so the deframer loses its
    // count as well and must hunt again after three frames without lrx_sof in place
    while (tx_count != FRAME_WORDS / 2)
      @(posedge ltx_clk);
    tx_break = 1;
    egress_garbage = 1;
    all_streams_may_jump(8);
    core_running = 0;
    wait_us(2.0);
    core_running = 1;
    wait_rx_frames(5);
    tx_break = 0;
    check_range(REG_TX_UNDERRUNS, 1, 2);
    check_range(REG_SOF_ERRORS, 3, 4);
    check(REG_STATUS, 32'h7);
    checks_wait();

    // Bytes written while out of step leave the egress stores a frame or two later
    wait_tx_frames(1);
    egress_garbage = 0;
    expect_traffic("after the underrun", 1);
  endtask

  // Channel 1 (T1) bursts at the full bus rate, and every channel but 1, 2 and 4 gets four
  // full containers, which overflow its egress store. Meanwhile VC-12 channel 2 and T1 channel 4
  // burst until their ingress stores are flushed. Channel 2 then goes back to its own rate,
  // which must refill it without another overflow. Channel 4 goes quiet and comes back 0.4
  // frames before a sample, which then finds about 10 bytes, below the refill level.
  task automatic run_overflow();
    time_limit_us = 4000.0;
    power_up(40.0, -50.0, 20.0);
    sources_start(0, nch - 1);
    source_burst[1] = 1;
    configure_channels(0, nch - 1, 0);
    ingress_allow_jump(1, 12);
    egress_allow_jump(1, 14);
    wait_streams("before the full containers", 6);

    for (int c = 2; c <= 4; c += 2) begin
      ingress_allow_jump(c, 12);
      egress_allow_jump(c, 14);
      refill_watch[c] = 1;
      source_burst[c] = 1;
    end
    refill_quiet[4] = 1;

    // Four full containers in a row, because the pacer may drain up to one byte a round
    // (49.6 a frame at NCH 48) while they arrive
    for (int c = 0; c < nch; c++)
      if (c != 1 && c != 2 && c != 4) begin
        egress_allow_jump(c, 9);
        egress_resume_check[c] = 1;
      end
    for (int k = 0; k < 4; k++) begin
      @(rx_frame_event);
      for (int c = 0; c < nch; c++)
        if (egress_resume_check[c])
          inject_next[c] = INJECT_FULL;
    end

    // A pause of the line tips the bursting store over if its fill has not yet done it
    while (tx_count != FRAME_WORDS / 2)
      @(posedge ltx_clk);
    lrx_running = 0;
    wait_us(30.0);
    lrx_running = 1;
    wait_rx_frames(2);
    source_burst[1] = 0;
    ingress_allow_jump(1, 3);
    egress_allow_jump(1, 5);
    for (int c = 0; c < nch; c++)
      if (egress_resume_check[c])
        check_range(error_count_address(c, COUNT_STORE), 1, 3);
    check_range(error_count_address(1, COUNT_STORE), 1, 12);
    checks_wait();
    if (ingress_jumps[1] == 0)
      `BENCH_ERROR(("ERROR channel 1 lost no byte in its burst"))

    // Channel 1 refills its ingress store and then its egress store, 32 bytes each
    wait_tx_frames(2);
    check(REG_CHANNEL_ALARM + 16'd1, 0, 32'h2);
    for (int c = 0; c < nch; c++)
      if (egress_resume_check[c])
        check(REG_CHANNEL_ALARM + 16'(c), 0, 32'h4);
    checks_wait();

    for (int c = 2; c <= 4; c += 2) begin
      if (refill_flushes[c] != 1 || refill_resumes[c] != 1)
        `BENCH_ERROR(("ERROR ingress channel %0d: %0d flushes and %0d refills in its burst, not one each", c,
                      refill_flushes[c], refill_resumes[c]))
      refill_watch[c] = 0;
      source_burst[c] = 0;
      source_on[c] = 1;
    end
    if (refill_low_samples[4] == 0)
      `BENCH_ERROR(("ERROR ingress channel 4: no sample found its store below the refill level"))
    check(REG_CHANNEL_ALARM + 16'd2, 0, 32'h2);
    check(REG_CHANNEL_ALARM + 16'd4, 0, 32'h2);
    checks_wait();
    expect_traffic("after the overflows", 2);
    for (int c = 0; c < nch; c++)
      egress_resume_check[c] = 0;
  endtask

  task automatic run_jtag();
    logic [63:0] data;
    logic [3:0] captured;
    tck_half = half_period(40.0, 0.0);
    tck_running = 1;
    power_up(-40.0, -60.0, 30.0);
    wait_us(0.5);

    // IDCODE after rst_n, without touching the IR
    jtag_step(0, 0, data[0]);
    jtag_shift_dr(64'h0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      `BENCH_ERROR(("ERROR IDCODE after rst_n reads %08h", data[31:0]))

    // IR capture and BYPASS, also for a code that is not listed
    jtag_shift_ir(IR_BYPASS, captured);
    if (captured != 4'b0001)
      `BENCH_ERROR(("ERROR IR capture %b", captured))
    jtag_shift_dr(64'hA5C3_0F1E, 33, data);
    if (data[0] != 0 || data[32:1] != 32'hA5C3_0F1E)
      `BENCH_ERROR(("ERROR BYPASS returned %09h", data[32:0]))
    jtag_shift_ir(4'b0110, captured);
    jtag_shift_dr(64'h1_2345_6789, 33, data);
    if (data[32:0] != {32'h2345_6789, 1'b0})
      `BENCH_ERROR(("ERROR code 0110 did not select BYPASS, returned %09h", data[32:0]))

    jtag_shift_ir(IR_IDCODE, captured);
    if (captured != 4'b0001)
      `BENCH_ERROR(("ERROR IR capture %b after BYPASS", captured))
    jtag_shift_dr(64'h0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      `BENCH_ERROR(("ERROR IDCODE reads %08h", data[31:0]))

    // TMS reset from the middle of a DR shift selects IDCODE again
    jtag_shift_ir(IR_BYPASS, captured);
    jtag_step(1, 0, data[0]);
    jtag_step(0, 0, data[0]);
    jtag_step(0, 0, data[0]);
    jtag_step(0, 1, data[0]);
    jtag_reset();
    jtag_shift_dr(64'h0, 32, data);
    if (data[31:0] != IDCODE_VALUE)
      `BENCH_ERROR(("ERROR IDCODE after the TMS reset reads %08h", data[31:0]))
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    jtag_shift_dr(64'h0, 10, data);
    if (data[9:0] != 0)
      `BENCH_ERROR(("ERROR MBIST_STATUS before any run reads %03h", data[9:0]))

    // Both scans through the pause states
    jtag_scan_paused(1, 64'(IR_IDCODE), 4, 2, data);
    if (data[3:0] != 4'b0001)
      `BENCH_ERROR(("ERROR IR capture %b in a paused scan", data[3:0]))
    jtag_scan_paused(0, 64'h0, 32, 16, data);
    if (data[31:0] != IDCODE_VALUE)
      `BENCH_ERROR(("ERROR IDCODE reads %08h in a paused scan", data[31:0]))

    // The line carries on meanwhile
    check(REG_CHIP_ID, CHIP_ID_VALUE);
    check(REG_NCH, nch);
    checks_wait();
  endtask

  task automatic run_mbist();
    logic [63:0] data;
    logic [3:0] captured;
    real start_time;
    tck_half = half_period(40.0, 0.0);
    tck_running = 1;
    power_up(-80.0, 40.0, -30.0);
    jtag_reset();
    sources_start(0, 5);
    configure_channels(0, 5, 0);
    wait_ingress("before MBIST", 4);

    jtag_shift_ir(IR_MBIST_CONTROL, captured);
    tx_break = 1;
    egress_round_break = 1;
    jtag_shift_dr(64'h1, 1, data);
    start_time = $realtime;
    for (int c = 0; c < nch; c++) begin
      channel_mode[c] = MODE_OFF;
      ever_enabled[c] = 0;
      ingress_restart(c);
      egress_restart(c);
    end
    rx_enable = 0;
    quiet_start = start_time + 500.0;
    quiet_end = start_time + 20000.0;

    // A TAP reset during the run leaves it going
    wait_us(10.0);
    jtag_reset();
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    do begin
      wait_us(5.0);
      jtag_shift_dr(64'h0, 10, data);
      if (!data[0] && (ltx_sof || ltx_data != 0))
        `BENCH_ERROR(("ERROR line transmit active during MBIST"))
    end while (!data[0] && $realtime < start_time + 400000.0);
    quiet_end = $realtime - 1000.0;
    $display("MBIST status %03h after %0.1f us", data[9:0], ($realtime - start_time) / 1000.0);
    if (data[9:0] != 10'h001)
      `BENCH_ERROR(("ERROR MBIST_STATUS %03h", data[9:0]))

    line_align();
    wait_tx_frames(1);
    tx_break = 0;
    egress_round_break = 0;
    check(REG_CHANNEL_MODE + 16'd0, 0);
    check(REG_STATUS, 32'h1, 32'h1);
    configure_channels(0, 5, 1);
    checks_wait();
    expect_traffic("after MBIST", 1);
  endtask

  // Watchdog
  real time_limit_us = 3000.0;

  initial begin : watchdog
    while ($realtime < time_limit_us * 1000.0)
      #(50000.0);
    `BENCH_ERROR(("ERROR watchdog: run %s still going at %0.1f us", run_name, $realtime / 1000.0))
    finish_bench();
  end

  initial begin : bench
    idle_packet = encode_packet(OPCODE_IDLE, 16'h0000, 32'h0);
    for (int c = 0; c < NCH_MAX; c++) begin
      channel_mode[c] = MODE_OFF;
      source_on[c] = 0;
      source_burst[c] = 0;
      source_phase[c] = 0;
      ever_enabled[c] = 0;
      offered_count[c] = 0;
      expected_count[c] = 0;
      ingress_state[c] = UNALIGNED;
      egress_state[c] = UNALIGNED;
      ingress_floor[c] = 0;
      egress_floor[c] = 0;
      ingress_next[c] = 0;
      egress_next[c] = 0;
      ingress_jumps[c] = 0;
      egress_jumps[c] = 0;
      ingress_jump_until[c] = -1;
      egress_jump_until[c] = -1;
      egress_mark_from[c] = 0;
      egress_mark_wait[c] = 0;
      monitor_on[c] = 0;
      monitor_restart[c] = 0;
      monitor_next[c] = 0;
      expect_off_from[c] = 1 << 30;
      ingress_pending_count[c] = 0;
      egress_pending_count[c] = 0;
      ingress_phase_from[c] = 0;
      ingress_errors[c] = 0;
      egress_errors[c] = 0;
      ingress_carried[c] = 0;
      switch_from[c] = -1;
      switch_frame[c] = -1;
      switches_done[c] = 0;
      egress_carried[c] = 0;
      egress_marks[c] = 0;
      egress_marks_found[c] = 0;
      egress_marks_kept[c] = 0;
      egress_gap_from[c] = 1 << 30;
      egress_gap_anchored[c] = 0;
      egress_gap_unmarked[c] = 0;
      gap_unmarked_bytes[c] = 0;
      kept_before[c] = 0;
      kept_named[c] = 0;
      kept_counted[c] = 0;
      inject_next[c] = INJECT_NONE;
      inject_now[c] = INJECT_NONE;
      inject_bit_next[c] = 0;
      inject_phase_next[c] = 0;
      phase_injected[c] = 0;
      rx_cn[c] = 0;
      rx_phase[c] = 0;
      rx_acc[c] = 0;
      rx_index[c] = 0;
      rx_since_mark[c] = 0;
      rx_mark_known[c] = 0;
      overhead_corrected[c] = 0;
      overhead_lost[c] = 0;
      egress_resume_check[c] = 0;
      refill_watch[c] = 0;
      refill_wait[c] = 0;
      refill_quiet[c] = 0;
      refill_resume_frame[c] = -1;
      refill_flushes[c] = 0;
      refill_resumes[c] = 0;
      refill_low_samples[c] = 0;
      refill_guard_until[c] = 0;
    end

    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    case (run_name)
      "workload": run = WORKLOAD;
      "framing": run = FRAMING;
      "framing_long": run = FRAMING_LONG;
      "overhead": run = OVERHEAD;
      "packets": run = PACKETS_RUN;
      "config": run = CONFIG;
      "reset_core": run = RESET_CORE;
      "reset_line": run = RESET_LINE;
      "reset_trib": run = RESET_TRIB;
      "underrun": run = UNDERRUN;
      "overflow": run = OVERFLOW;
      "jtag": run = JTAG;
      "mbist": run = MBIST;
      default: begin
        `BENCH_ERROR(("ERROR unknown run %s", run_name))
        finish_bench();
      end
    endcase
    $display("run %s, core_clk period %0.3f ns", run_name, core_period);

    case (run)
      WORKLOAD: run_workload();
      FRAMING: run_framing();
      FRAMING_LONG: run_framing_long();
      OVERHEAD: run_overhead();
      PACKETS_RUN: run_packets();
      CONFIG: run_config();
      RESET_CORE: run_reset_core();
      RESET_LINE: run_reset_line();
      RESET_TRIB: run_reset_trib();
      UNDERRUN: run_underrun();
      OVERFLOW: run_overflow();
      JTAG: run_jtag();
      MBIST: run_mbist();
    endcase
    finish_bench();
  end

endmodule
