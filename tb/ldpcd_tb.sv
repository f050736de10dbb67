`timescale 1ns/1ps

module ldpcd_tb;

  // CLOCKS, RESETS AND PORTS

  localparam real RING_PERIOD = 40.0;

  real core_period = 7.142;
  string test_name = "";

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic        llr_first = 1'b0;
  logic [23:0] llr_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic        dec_last;
  logic [15:0] dec_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_out;

  ldpcd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_first      (llr_first),
    .llr_data       (llr_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_last       (dec_last),
    .dec_data       (dec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // A run ends by stopping both clocks, so the simulation runs out of events.
  bit bench_done = 0;

  // The ring clock starts off the core grid so that the two domains drift.
  initial begin
    #1.3;
    while (!bench_done)
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  bit period_known = 0;

  initial begin
    wait (period_known);
    while (!bench_done)
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  // REGISTER MAP

  localparam logic [7:0] LENGTH     = 8'h18;
  localparam logic [7:0] ITERATIONS = 8'h19;
  localparam logic [7:0] CONTROL    = 8'h1A;
  localparam logic [7:0] FRAMES     = 8'h1B;
  localparam logic [7:0] POSITIONS  = 8'h1C;
  localparam logic [7:0] STATUS     = 8'h1D;

  localparam logic [1:0] WRITE_REQUEST  = 2'd0;
  localparam logic [1:0] READ_REQUEST   = 2'd1;
  localparam logic [1:0] WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] READ_RESPONSE  = 2'd3;

  localparam int DEFAULT_SHIFT [48] = '{
     60, 163,  52, 114, 215, 251,
    225, 122,   1,  41,  56, 147,
     50, 230,   5, 251, 160, 107,
    203, 128, 178, 182, 192,  39,
    174,  45, 149, 147, 234,  72,
    158,  12, 188, 186, 236, 216,
     46, 204, 255,  59, 217, 251,
    203, 132, 215, 245,  12, 114
  };

  function automatic logic [15:0] default_register(int address);
    if (address < 24)
      return {8'(DEFAULT_SHIFT[2 * address + 1]), 8'(DEFAULT_SHIFT[2 * address])};
    if (address == LENGTH)
      return 16'd16;
    if (address == ITERATIONS)
      return 16'd4;
    return 16'd0;
  endfunction

  function automatic logic [15:0] register_mask(int address);
    if (address < 24)
      return 16'hFFFF;
    if (address == LENGTH)
      return 16'h03FF;
    if (address == ITERATIONS)
      return 16'h0007;
    if (address == CONTROL)
      return 16'h0001;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] header(logic [1:0] operation, int hops, int reserved, logic [7:0] address);
    return {operation, 3'(hops), 3'(reserved), address};
  endfunction

  // FAILURE REPORTING

  int error_count = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(string reason);
    error_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, %0t)",
             test_name, reason, core_cycle, ring_cycle, $time);
    $error("%s", reason);
  endtask

  task automatic note(string text);
    $display("INFO %s: %s", test_name, text);
  endtask

  real watchdog_ns = 0.0;

  initial begin
    real waited;
    wait (watchdog_ns > 0.0);
    waited = 0.0;
    while (!bench_done && waited < watchdog_ns) begin
      #1000.0;
      waited += 1000.0;
    end
    if (!bench_done) begin
      fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      $finish;
    end
  end

  // Seeded xorshift, so a run repeats exactly for a given +seed.
  int unsigned random_state = 32'h2545_F491;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // CASE FILES

  localparam int POSITION_BEATS = 128;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_DECODED = 4096;
  localparam int CONFIG_WORDS = 50;

  logic [24:0] llr_memory [0:MAX_BEATS-1];
  logic [16:0] dec_memory [0:MAX_DECODED-1];
  logic [16:0] alt_memory [0:MAX_DECODED-1];
  logic [15:0] config_memory [0:MAX_FRAMES*CONFIG_WORDS-1];

  int frames_loaded = 0;
  int beats_loaded = 0;
  int decoded_loaded = 0;

  string frame_name [MAX_FRAMES];
  int frame_llr_start [MAX_FRAMES];
  int frame_llr_count [MAX_FRAMES];
  int frame_dec_start [MAX_FRAMES];
  int frame_dec_count [MAX_FRAMES];
  bit frame_has_alt [MAX_FRAMES];
  int length_write [MAX_FRAMES];      // value written to LENGTH, -1 for the case value
  int iterations_write [MAX_FRAMES];  // value written to ITERATIONS, -1 for the case value

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name, output int first);
    string directory;
    logic [31:0] counts [0:2];
    int frames, beats, decoded, dec_offset, found, frame, length;
    bit alternative;

    directory = {"tests/cases/", name, "/"};
    first = frames_loaded;
    counts = '{0, 0, 0};
    if (!file_exists({directory, "counts.hex"})) begin
      fail({"case file missing: ", directory, "counts.hex"});
      return;
    end
    $readmemh({directory, "counts.hex"}, counts);
    frames = counts[0];
    beats = counts[1];
    decoded = counts[2];
    if (frames < 1 || frames_loaded + frames > MAX_FRAMES || beats_loaded + beats > MAX_BEATS
        || decoded_loaded + decoded > MAX_DECODED) begin
      fail($sformatf("case %s: counts %0d %0d %0d do not fit the bench", name, frames, beats, decoded));
      return;
    end

    $readmemh({directory, "config.hex"}, config_memory, first * CONFIG_WORDS,
              (first + frames) * CONFIG_WORDS - 1);
    $readmemh({directory, "llr.hex"}, llr_memory, beats_loaded, beats_loaded + beats - 1);
    $readmemh({directory, "dec.hex"}, dec_memory, decoded_loaded, decoded_loaded + decoded - 1);
    alternative = file_exists({directory, "dec_alt.hex"});
    if (alternative)
      $readmemh({directory, "dec_alt.hex"}, alt_memory, decoded_loaded, decoded_loaded + decoded - 1);

    // frame boundaries from llr_first and from the lengths
    if (!llr_memory[beats_loaded][24])
      fail($sformatf("case %s: first beat has no llr_first", name));
    found = -1;
    for (int beat = beats_loaded; beat < beats_loaded + beats; beat++) begin
      if (llr_memory[beat][24]) begin
        found++;
        if (found < frames) begin
          frame_llr_start[first + found] = beat;
          frame_llr_count[first + found] = 0;
        end
      end
      if (found >= 0 && found < frames)
        frame_llr_count[first + found]++;
    end
    if (found + 1 != frames)
      fail($sformatf("case %s: %0d frames in llr.hex, counts.hex says %0d", name, found + 1, frames));

    dec_offset = decoded_loaded;
    for (int index = 0; index < frames; index++) begin
      frame = first + index;
      length = config_memory[frame * CONFIG_WORDS];
      if (length < 4)
        length = 4;
      frame_name[frame] = $sformatf("%s.%0d", name, index);
      frame_dec_start[frame] = dec_offset;
      frame_dec_count[frame] = (length - 2) * 16;
      frame_has_alt[frame] = alternative;
      length_write[frame] = -1;
      iterations_write[frame] = -1;
      for (int beat = 0; beat < frame_dec_count[frame]; beat++)
        if (dec_memory[dec_offset + beat][16] != (beat == frame_dec_count[frame] - 1))
          fail($sformatf("case %s frame %0d: dec_last misplaced at beat %0d", name, index, beat));
      dec_offset += frame_dec_count[frame];
    end
    if (dec_offset - decoded_loaded != decoded)
      fail($sformatf("case %s: frame lengths give %0d output beats, counts.hex says %0d",
                     name, dec_offset - decoded_loaded, decoded));

    frames_loaded += frames;
    beats_loaded += beats;
    decoded_loaded += decoded;
  endtask

  function automatic logic [15:0] frame_register(int frame, int address);
    int base;
    base = frame * CONFIG_WORDS;
    if (address < 24)
      return {config_memory[base + 2 + 2 * address + 1][7:0], config_memory[base + 2 + 2 * address][7:0]};
    if (address == LENGTH)
      return length_write[frame] >= 0 ? 16'(length_write[frame]) : config_memory[base];
    if (address == ITERATIONS)
      return iterations_write[frame] >= 0 ? 16'(iterations_write[frame]) : config_memory[base + 1];
    return 16'd0;
  endfunction

  function automatic bit frames_differ(int first, int second);
    for (int address = 0; address <= ITERATIONS; address++)
      if (frame_register(first, address) != frame_register(second, address))
        return 1;
    return 0;
  endfunction

  // OUTPUT CHECKER

  int expect_frames [$];   // frames still to be delivered, in order
  int expect_beat = 0;     // next beat within expect_frames[0]
  int frames_checked = 0;  // frames delivered completely
  int delivery_index = 0;   // index of the frame in delivery, lost frames included
  bit race_mode = 0;
  bit frame_main_ok = 1;
  bit frame_alt_ok = 1;
  int race_class [64];     // 1 default table, 2 alternative, 3 both match
  bit forbid_output = 0;
  longint position_cycle [64][16];

  task automatic expect_frame(int frame);
    expect_frames.push_back(frame);
  endtask

  task automatic expect_clear();
    if (expect_beat != 0)
      delivery_index++;
    expect_frames.delete();
    expect_beat = 0;
    frame_main_ok = 1;
    frame_alt_ok = 1;
  endtask

  task automatic check_beat(logic [16:0] beat);
    int frame, index, position;
    if (expect_frames.size() == 0) begin
      fail($sformatf("unexpected output beat %05h", beat));
      return;
    end
    frame = expect_frames[0];
    index = frame_dec_start[frame] + expect_beat;
    position = expect_beat / 16;
    if (expect_beat % 16 == 0 && delivery_index < 64 && position < 16)
      position_cycle[delivery_index][position] = core_cycle;

    if (race_mode) begin
      if (beat !== dec_memory[index])
        frame_main_ok = 0;
      if (beat !== alt_memory[index])
        frame_alt_ok = 0;
    end else if (beat !== dec_memory[index]) begin
      fail($sformatf("frame %s position %0d beat %0d: got %05h, expected %05h",
                     frame_name[frame], position, expect_beat % 16, beat, dec_memory[index]));
    end

    expect_beat++;
    if (expect_beat == frame_dec_count[frame]) begin
      if (race_mode) begin
        if (!frame_main_ok && !frame_alt_ok)
          fail($sformatf("frame %s matches neither dec.hex nor dec_alt.hex", frame_name[frame]));
        race_class[delivery_index % 64] = (frame_main_ok ? 1 : 0) + (frame_alt_ok ? 2 : 0);
      end
      void'(expect_frames.pop_front());
      expect_beat = 0;
      frame_main_ok = 1;
      frame_alt_ok = 1;
      frames_checked++;
      delivery_index++;
    end
  endtask

  // CORE PORT MONITOR

  bit powered_up = 0;

  int core_up_cycles = 0;
  bit taken_since_reset = 0;
  bit dec_held = 0;
  logic [16:0] held_beat;
  longint llr_accepted = 0;
  int blocked_run = 0;
  int blocked_run_max = 0;

  // The window starts frame F+1 two steps after the last user position of frame F, so with
  // dec_ready high no beat of position 4 or later of frame F+1 may be loaded before the last
  // output beat of frame F. The port register and the skid register may hold two more beats.
  // The bit is cleared while a run stalls the output or resets the core.
  localparam int PORT_HELD_BEATS = 2;
  bit lookahead_check = 1;
  longint first_beat_taken [$];  // llr_accepted at each llr_first taken

  // LLR port coverage
  int offered_phase = -1;        // index within its position of the beat on the port, -1 for junk
  bit ready_before = 0;          // llr_ready in the cycle before
  int phase_falls [POSITION_BEATS];
  longint ready_falls = 0;
  bit accepted_now = 0;          // a beat was taken at the last rising edge
  bit accepted_first = 0;        // and it had llr_first
  int valid_low_run = 0;
  int accept_run = 0;
  int accept_run_before_gap = 0;
  int last_gap = 0;              // the gap just ended, cleared once the burst after it breaks
  int last_gap_run = 0;          // beats taken back to back before that gap
  bit offered_before = 0;
  int gap_lengths [10];          // gaps between offered beats by length, 9 for longer ones
  int burst_gaps = 0;            // one-cycle gaps with two beats taken back to back on each side
  longint reset_offered_cycles = 0;
  int first_take_cycle = -1;     // core_up_cycles of the first beat taken after the last reset

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!powered_up) begin
      core_up_cycles = 0;
    end else if (!core_rst_n) begin
      core_up_cycles = 0;
      taken_since_reset = 0;
      dec_held = 0;
      blocked_run = 0;
      ready_before = 0;
      accepted_now = 0;
      valid_low_run = 0;
      accept_run = 0;
      last_gap = 0;
      offered_before = 0;
      if (llr_valid)
        reset_offered_cycles++;
      if (llr_ready !== 1'b0)
        fail("llr_ready high during core reset");
      if (dec_valid !== 1'b0)
        fail("dec_valid high during core reset");
    end else begin
      if (core_up_cycles < 2) begin
        if (llr_ready !== 1'b0)
          fail($sformatf("llr_ready high in core cycle %0d after reset release", core_up_cycles + 1));
        if (dec_valid !== 1'b0)
          fail($sformatf("dec_valid high in core cycle %0d after reset release", core_up_cycles + 1));
      end
      if (core_up_cycles < 1000000)
        core_up_cycles++;

      if (dec_held) begin
        if (dec_valid !== 1'b1)
          fail("dec_valid dropped while dec_ready was low");
        else if ({dec_last, dec_data} !== held_beat)
          fail($sformatf("output beat changed from %05h to %05h while dec_ready was low",
                         held_beat, {dec_last, dec_data}));
      end
      if (dec_valid && forbid_output)
        fail("dec_valid before the configuration is valid");

      accepted_now = llr_valid && llr_ready;
      accepted_first = llr_first;
      if (llr_valid && llr_ready) begin
        if (llr_first)
          first_beat_taken.push_back(llr_accepted);
        llr_accepted++;
        if (!taken_since_reset) begin
          note($sformatf("first LLR beat taken in core cycle %0d after reset release", core_up_cycles));
          first_take_cycle = core_up_cycles;
        end
        taken_since_reset = 1;
      end

      // falls of llr_ready under an offered beat, by the beat's index in its position
      if (ready_before && !llr_ready) begin
        ready_falls++;
        if (llr_valid && offered_phase >= 0)
          phase_falls[offered_phase]++;
      end
      ready_before = llr_ready;

      // gaps in llr_valid and the full-rate bursts around them
      if (!llr_valid) begin
        if (valid_low_run == 0)
          accept_run_before_gap = accept_run;
        valid_low_run++;
        accept_run = 0;
      end else begin
        if (valid_low_run > 0 && offered_before) begin
          gap_lengths[valid_low_run > 9 ? 9 : valid_low_run]++;
          last_gap = valid_low_run;
          last_gap_run = accept_run_before_gap;
        end
        valid_low_run = 0;
        offered_before = 1;
        if (llr_ready) begin
          accept_run++;
          if (accept_run == 2 && last_gap == 1 && last_gap_run >= 2)
            burst_gaps++;
        end else begin
          accept_run = 0;
          last_gap = 0;
        end
      end
      if (llr_valid && !llr_ready) begin
        blocked_run++;
        if (blocked_run > blocked_run_max)
          blocked_run_max = blocked_run;
      end else begin
        blocked_run = 0;
      end

      if (dec_valid && dec_ready && dec_last && lookahead_check
          && first_beat_taken.size() > delivery_index + 1
          && llr_accepted - first_beat_taken[delivery_index + 1] > 4 * POSITION_BEATS + PORT_HELD_BEATS)
        fail($sformatf("%0d beats of frame %0d taken before the last output beat of frame %0d (at most %0d)",
                       llr_accepted - first_beat_taken[delivery_index + 1], delivery_index + 1, delivery_index,
                       4 * POSITION_BEATS + PORT_HELD_BEATS));
      if (dec_valid && dec_ready)
        check_beat({dec_last, dec_data});
      dec_held = dec_valid && !dec_ready;
      held_beat = {dec_last, dec_data};
    end
  end

  // LLR_READY AGAINST SAME-CYCLE INPUTS

  // llr_valid, llr_first and llr_data are flipped one at a time, and all together, an eighth of
  // a cycle after the falling edge, and restored long before the rising edge. llr_ready must not
  // move, whatever the state of the block.
  bit toggle_inputs = 0;
  longint toggle_checks = 0;

  always @(negedge core_clk) begin
    logic ready_seen, valid_kept, first_kept;
    logic [23:0] data_kept;
    if (toggle_inputs && powered_up) begin
      #(core_period / 8.0);
      ready_seen = llr_ready;
      valid_kept = llr_valid;
      first_kept = llr_first;
      data_kept = llr_data;
      for (int step = 0; step < 5; step++) begin
        llr_valid = (step == 0 || step == 1) ? ~valid_kept : valid_kept;
        llr_first = (step == 0 || step == 2) ? ~first_kept : first_kept;
        llr_data = (step == 0 || step == 3) ? ~data_kept : (step == 4 ? data_kept ^ 24'h5A5A5A : data_kept);
        #(core_period / 64.0);
        toggle_checks++;
        if (llr_ready !== ready_seen)
          fail($sformatf("llr_ready went from %b to %b when the LLR inputs changed in mid-cycle (step %0d)",
                         ready_seen, llr_ready, step));
      end
      llr_valid = valid_kept;
      llr_first = first_kept;
      llr_data = data_kept;
      #(core_period / 64.0);
      if (llr_ready !== ready_seen)
        fail("llr_ready moved when the LLR inputs were restored in mid-cycle");
    end
  end

  // RING PORT MONITOR

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
    logic [31:0] cycle;  // ring cycle of the header on ring_out
  } ring_packet_t;

  ring_packet_t ring_received [$];
  int ring_up_cycles = 0;
  bit out_header_pending = 0;
  logic [15:0] out_header;
  longint out_header_cycle;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!powered_up) begin
      ring_up_cycles = 0;
    end else if (!ring_rst_n) begin
      ring_up_cycles = 0;
      out_header_pending = 0;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
    end else begin
      if (ring_up_cycles < 2 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high in ring cycle %0d after reset release", ring_up_cycles + 1));
      if (ring_up_cycles < 1000000)
        ring_up_cycles++;
      if (ring_out_valid) begin
        if (ring_out_first) begin
          out_header_pending = 1;
          out_header = ring_out_data;
          out_header_cycle = ring_cycle;
        end else if (out_header_pending) begin
          ring_received.push_back('{out_header, ring_out_data, 32'(out_header_cycle)});
          out_header_pending = 0;
        end else begin
          fail($sformatf("data flit %04h on ring_out without a header", ring_out_data));
        end
      end else begin
        out_header_pending = 0;
      end
    end
  end

  // RESET RELEASE PHASES
  // Releases are placed close to both sides of a clock edge. The synchronizers' own timing is
  // checked by their unit bench.
  realtime core_edge_at = 0.0;  // last rising edge
  realtime ring_edge_at = 0.0;

  // release phase of each port, measured against its own clock
  localparam real NEAR_EDGE_NS = 0.0105;
  realtime core_port_rose_at, ring_port_rose_at;
  bit core_port_rose = 0;
  bit ring_port_rose = 0;
  int core_release_phases [3];  // within 10 ps before an edge, within 10 ps after, further away
  int ring_release_phases [3];

  always @(posedge core_rst_n)
    if (powered_up) begin
      core_port_rose_at = $realtime;
      core_port_rose = 1;
    end

  always @(posedge ring_rst_n)
    if (powered_up) begin
      ring_port_rose_at = $realtime;
      ring_port_rose = 1;
    end

  always @(posedge core_clk) begin
    if (core_port_rose) begin
      if ($realtime - core_port_rose_at <= NEAR_EDGE_NS)
        core_release_phases[0]++;
      else if (core_port_rose_at - core_edge_at <= NEAR_EDGE_NS)
        core_release_phases[1]++;
      else
        core_release_phases[2]++;
      core_port_rose = 0;
    end
    core_edge_at = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_port_rose) begin
      if ($realtime - ring_port_rose_at <= NEAR_EDGE_NS)
        ring_release_phases[0]++;
      else if (ring_port_rose_at - ring_edge_at <= NEAR_EDGE_NS)
        ring_release_phases[1]++;
      else
        ring_release_phases[2]++;
      ring_port_rose = 0;
    end
    ring_edge_at = $realtime;
  end

  task automatic check_release_phases(input bit ring);
    int phases [3];
    string port;
    phases = ring ? ring_release_phases : core_release_phases;
    port = ring ? "ring_rst_n" : "core_rst_n";
    note($sformatf("%s released %0d times within 10 ps before a rising edge, %0d within 10 ps after, %0d further",
                   port, phases[0], phases[1], phases[2]));
    if (phases[0] == 0 || phases[1] == 0 || phases[2] == 0)
      fail($sformatf("%s was not released at every phase (%0d, %0d, %0d)", port, phases[0], phases[1], phases[2]));
  endtask

  // RING ACCESS

  // Flits are driven on the falling edge and the ports sampled on the rising edge.
  bit ring_busy = 0;

  task automatic ring_transfer(input logic [15:0] head, input logic [15:0] data,
                               output ring_packet_t response, output bit received);
    longint sent;
    if (ring_busy)
      fail("two ring transfers overlap in the bench");
    ring_busy = 1;
    ring_received.delete();
    @(negedge ring_clk);
    sent = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    received = 0;
    repeat (8) begin
      if (ring_received.size() != 0)
        break;
      @(negedge ring_clk);
    end
    if (ring_received.size() != 0) begin
      response = ring_received.pop_front();
      received = 1;
      if (longint'(response.cycle) - sent != 1)
        fail($sformatf("response to header %04h left %0d ring cycles after the request (expected 1)",
                       head, longint'(response.cycle) - sent));
    end
    ring_busy = 0;
  endtask

  logic [15:0] ring_model [0:26];  // read/write registers as software last wrote them

  task automatic ring_model_reset();
    for (int address = 0; address <= CONTROL; address++)
      ring_model[address] = default_register(address);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_packet_t response;
    bit received;
    ring_transfer(header(WRITE_REQUEST, 0, 0, address), value, response, received);
    if (!received)
      fail($sformatf("no response to a write of %04h to register %02h", value, address));
    else if (response.header !== header(WRITE_RESPONSE, 0, 0, address) || response.data !== value)
      fail($sformatf("write of %04h to register %02h answered with %04h %04h", value, address,
                     response.header, response.data));
    if (address <= CONTROL)
      ring_model[address] = value;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_packet_t response;
    bit received;
    value = '0;
    ring_transfer(header(READ_REQUEST, 0, 0, address), 16'h0000, response, received);
    if (!received)
      fail($sformatf("no response to a read of register %02h", address));
    else if (response.header !== header(READ_RESPONSE, 0, 0, address))
      fail($sformatf("read of register %02h answered with header %04h", address, response.header));
    else
      value = response.data;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic check_read_write_registers(input string what);
    for (int address = 0; address <= CONTROL; address++)
      expect_register(8'(address), ring_model[address] & register_mask(address), what);
  endtask

  task automatic wait_status_bit(input int position, input logic value, input string what);
    logic [15:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(STATUS, status);
      if (status[position] === value)
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("%s: STATUS bit %0d did not become %b (STATUS %04h)", what, position, value, status));
  endtask

  // CONFIGURATION

  logic [15:0] frames_base = '0;

  task automatic program_frame(input int frame, input bit all);
    for (int address = 0; address <= ITERATIONS; address++)
      if (all || ring_model[address] != frame_register(frame, address))
        ring_write(8'(address), frame_register(frame, address));
  endtask

  task automatic read_frames_base();
    ring_read(FRAMES, frames_base);
  endtask

  // Returns once FRAMES shows that `count` frames have started since frames_base was read.
  task automatic wait_frames_started(input int count);
    logic [15:0] value;
    forever begin
      ring_read(FRAMES, value);
      if (16'(value - frames_base) >= 16'(count))
        return;
      repeat (8) @(posedge ring_clk);
    end
  endtask

  task automatic follow_configurations(input int frames [$]);
    for (int index = 1; index < frames.size(); index++) begin
      if (frames_differ(frames[index], frames[index - 1])) begin
        wait_frames_started(index);
        program_frame(frames[index], 0);
      end
    end
  endtask

  // LLR SOURCE

  bit source_stop = 0;
  bit source_busy = 0;
  bit source_gaps = 0;
  bit planned_gaps = 0;
  int gap_plan [MAX_BEATS];  // cycles of llr_valid low before each beat of the source
  int forced_gap_beat = -1;
  int gap_count = 0;
  int gap_longest = 0;

  task automatic source_gap(input int beat_number);
    int draw, cycles;
    cycles = 0;
    draw = random_range(0, 999);
    if (beat_number == forced_gap_beat)
      cycles = 4000;
    else if (draw < 2)
      cycles = random_range(1500, 3500);
    else if (draw < 20)
      cycles = random_range(30, 300);
    else if (draw < 200)
      cycles = random_range(1, 6);
    if (cycles == 0)
      return;
    gap_count++;
    if (cycles > gap_longest)
      gap_longest = cycles;
    llr_valid = 1'b0;
    repeat (cycles) @(negedge core_clk);
  endtask

  // Offers one beat from the current falling edge until it is taken.
  task automatic send_beat(input logic [24:0] beat, input int phase, output bit taken);
    offered_phase = phase;
    llr_valid = 1'b1;
    llr_first = beat[24];
    llr_data = beat[23:0];
    taken = 0;
    while (!taken && !source_stop) begin
      @(posedge core_clk);
      taken = core_rst_n && llr_ready;
    end
    @(negedge core_clk);
  endtask

  // Must be called on a falling edge of core_clk.
  task automatic source_frames(input int frames [$]);
    bit taken;
    int beat_number;
    source_busy = 1;
    beat_number = 0;
    foreach (frames[index]) begin
      for (int beat = 0; beat < frame_llr_count[frames[index]]; beat++) begin
        if (source_stop)
          break;
        if (planned_gaps && gap_plan[beat_number] > 0) begin
          llr_valid = 1'b0;
          repeat (gap_plan[beat_number]) @(negedge core_clk);
        end else if (source_gaps) begin
          source_gap(beat_number);
        end
        send_beat(llr_memory[frame_llr_start[frames[index]] + beat], beat % POSITION_BEATS, taken);
        beat_number++;
      end
    end
    llr_valid = 1'b0;
    llr_first = 1'b0;
    source_busy = 0;
  endtask

  task automatic source_junk(input int frame, input int first, input int count);
    bit taken;
    for (int beat = first; beat < first + count; beat++)
      send_beat({1'b0, llr_memory[frame_llr_start[frame] + beat][23:0]}, -1, taken);
    llr_valid = 1'b0;
  endtask

  // RESETS

  // Both resets start high and fall after a few ring cycles. In two-state simulation a reset
  // that is low from time 0 never has a falling edge, and registers behind an idle clock gate
  // would never see it.
  task automatic power_up();
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    powered_up = 1;
  endtask

  // Each release of a port takes the next offset from the rising edge of its own clock. Some
  // fall within 10 ps of the edge, where only the two-stage synchronizer keeps the release clean.
  int core_releases = 0;
  int ring_releases = 0;

  function automatic real release_offset(int index, real period);
    case (index % 6)
      0: return -period / 2.0;  // falling edge
      1: return -0.010;
      2: return 0.010;
      3: return -0.001;
      4: return 0.001;
      default: return period * 0.3;
    endcase
  endfunction

  // Both release tasks return on the falling edge before the first rising edge after the
  // release, so a beat or flit driven then is sampled in the first cycle out of reset.
  task automatic release_core_reset();
    real offset;
    offset = release_offset(core_releases++, core_period);
    if (offset > 0.0) begin
      @(posedge core_clk);
      #(offset);
      core_rst_n = 1'b1;
      @(negedge core_clk);
    end else begin
      @(negedge core_clk);
      if (offset <= -core_period / 2.0)
        core_rst_n = 1'b1;
      else
        fork
          begin
            #(core_period / 2.0 + offset);
            core_rst_n = 1'b1;
          end
        join_none
    end
  endtask

  task automatic release_ring_port();
    real offset;
    offset = release_offset(ring_releases++, RING_PERIOD);
    if (offset > 0.0) begin
      @(posedge ring_clk);
      #(offset);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
      if (offset <= -RING_PERIOD / 2.0)
        ring_rst_n = 1'b1;
      else
        fork
          begin
            #(RING_PERIOD / 2.0 + offset);
            ring_rst_n = 1'b1;
          end
        join_none
    end
  endtask

  task automatic release_ring_reset();
    release_ring_port();
    ring_model_reset();
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic release_both_resets();
    repeat (6) @(posedge ring_clk);
    release_ring_reset();
    release_core_reset();
  endtask

  // Asserted away from both clock edges, as an asynchronous source would.
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic wait_checked(input int count);
    wait (frames_checked >= count);
  endtask

  // RUN: WORKLOAD

  // The bench cannot see iterations, so both figures come from the output port. Within a frame
  // the first beats of consecutive positions are one step apart. Across a frame boundary they
  // are three steps apart (two termination steps and the new frame's first step), and the
  // first step is that interval less two steps of the previous frame. The iteration figure
  // is (step at N = 4 - step at N = 2) / 2, from the N = 2 frame of the edges case appended
  // to the workload frames.
  task automatic run_workload();
    int workload, edges;
    int frames [$];
    longint step, step_n4, step_n2, frame_step, first_step, per_position, per_iteration;
    logic [15:0] value;

    load_case("workload", workload);
    load_case("edges", edges);
    frames = '{workload, workload + 1, workload + 2, workload + 3, edges + 2};
    foreach (frames[index])
      expect_frame(frames[index]);

    release_both_resets();
    program_frame(frames[0], 1);
    read_frames_base();
    ring_write(CONTROL, 16'h0001);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
      follow_configurations(frames);
    join
    wait_checked(frames.size());

    step_n4 = 0;
    per_position = 0;
    for (int seq = 0; seq < 4; seq++) begin
      frame_step = 0;
      for (int position = 0; position < 3; position++) begin
        step = position_cycle[seq][position + 1] - position_cycle[seq][position];
        if (step > frame_step)
          frame_step = step;
      end
      if (frame_step > step_n4)
        step_n4 = frame_step;
      if (seq < 3) begin
        first_step = position_cycle[seq + 1][0] - position_cycle[seq][3] - 2 * frame_step;
        note($sformatf("frame %0d first step %0d cycles, later steps %0d cycles", seq + 1, first_step, frame_step));
        if (first_step > per_position)
          per_position = first_step;
      end
    end
    if (step_n4 > per_position)
      per_position = step_n4;
    step_n2 = 0;
    for (int position = 0; position < 2; position++) begin
      step = position_cycle[4][position + 1] - position_cycle[4][position];
      if (step > step_n2)
        step_n2 = step;
    end
    per_iteration = (step_n4 - step_n2 + 1) / 2;
    note($sformatf("step %0d cycles at N = 4, %0d cycles at N = 2", step_n4, step_n2));
    $display("FIGURE cycles_per_iteration %0d", per_iteration);
    $display("FIGURE cycles_per_position %0d", per_position);
    if (per_iteration > 528 || per_iteration <= 0)
      fail($sformatf("cycles_per_iteration %0d outside 1 .. 528", per_iteration));
    if (per_position > 2150 || per_position <= 0)
      fail($sformatf("cycles_per_position %0d outside 1 .. 2150", per_position));

    repeat (40) @(posedge ring_clk);
    expect_register(FRAMES, frames_base + 16'(frames.size()), "frames started after the workload");
    ring_read(STATUS, value);
    if (value[15:8] != 0)
      fail($sformatf("STATUS counts %0d cut frames after the workload", value[15:8]));
  endtask

  // RUN: EDGES

  // The first frame is offered as soon as the core leaves reset, while the ring is still
  // programming it. LENGTH and ITERATIONS also use the out-of-range codes that decode as 4.
  task automatic run_edges();
    int edges;
    int frames [$];
    load_case("edges", edges);
    frames = '{edges, edges + 1, edges + 2};
    iterations_write[edges] = 7;
    length_write[edges + 1] = 0;
    iterations_write[edges + 1] = 0;
    foreach (frames[index])
      expect_frame(frames[index]);

    repeat (6) @(posedge ring_clk);
    release_ring_reset();
    release_core_reset();
    fork
      source_frames(frames);
      begin
        program_frame(frames[0], 1);
        read_frames_base();
        ring_write(CONTROL, 16'h0001);
        follow_configurations(frames);
      end
    join
    wait_checked(frames.size());
    repeat (40) @(posedge ring_clk);
    expect_register(FRAMES, frames_base + 16'(frames.size()), "frames started after the edges case");
  endtask

  // RUN: DEC_STALL

  task automatic run_dec_stall();
    int workload;
    int frames [$];
    logic [15:0] positions_early, positions_late;
    longint stall_start;

    load_case("workload", workload);
    frames = '{workload, workload + 1};
    foreach (frames[index])
      expect_frame(frames[index]);
    lookahead_check = 0;

    release_both_resets();
    program_frame(frames[0], 1);
    ring_write(CONTROL, 16'h0001);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
      begin
        // stall in the middle of position 1
        wait (frames_checked == 0 && expect_beat == 21);
        @(negedge core_clk);
        dec_ready = 1'b0;
        stall_start = core_cycle;
        blocked_run_max = 0;
        while (core_cycle < stall_start + 2600)
          @(posedge core_clk);
        ring_read(POSITIONS, positions_early);
        while (core_cycle < stall_start + 4300)
          @(posedge core_clk);
        ring_read(POSITIONS, positions_late);
        while (core_cycle < stall_start + 4500)
          @(posedge core_clk);
        @(negedge core_clk);
        dec_ready = 1'b1;
        note($sformatf("stall of %0d cycles, input blocked for up to %0d cycles", core_cycle - stall_start,
                       blocked_run_max));
        if (positions_early !== positions_late)
          fail($sformatf("POSITIONS moved from %0d to %0d while the output was stalled",
                         positions_early, positions_late));
        if (blocked_run_max < 1000)
          fail($sformatf("input never backed up during the stall (longest block %0d cycles)", blocked_run_max));

        // stall again with the frame's last beat pending
        wait (frames_checked == 0 && expect_beat == frame_dec_count[frames[0]] - 1);
        @(negedge core_clk);
        dec_ready = 1'b0;
        repeat (2300) @(negedge core_clk);
        dec_ready = 1'b1;
      end
    join
    wait_checked(frames.size());

    llr_stall_phase(workload);
  endtask

  // RUN: STARVE

  bit random_ready_stop = 0;

  task automatic random_dec_ready();
    while (!random_ready_stop) begin
      dec_ready = 1'b1;
      repeat (random_range(1, 40)) @(negedge core_clk);
      dec_ready = 1'b0;
      if (random_range(0, 19) == 0)
        repeat (random_range(300, 1500)) @(negedge core_clk);
      else
        repeat (random_range(1, 30)) @(negedge core_clk);
    end
    dec_ready = 1'b1;
  endtask

  task automatic run_starve();
    int edges, workload;
    int frames [$];
    load_case("edges", edges);
    load_case("workload", workload);
    frames = '{edges, edges + 1, edges + 2};
    foreach (frames[index])
      expect_frame(frames[index]);

    lookahead_check = 0;
    release_both_resets();
    program_frame(frames[0], 1);
    read_frames_base();
    ring_write(CONTROL, 16'h0001);
    source_gaps = 1;
    forced_gap_beat = 700;
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
      follow_configurations(frames);
      begin
        @(negedge core_clk);
        random_dec_ready();
      end
      begin
        wait_checked(frames.size());
        random_ready_stop = 1;
      end
    join
    note($sformatf("%0d input gaps, longest %0d cycles", gap_count, gap_longest));

    source_gaps = 0;
    llr_gaps_phase(workload);
  endtask

  // RUN: LONG

  task automatic run_long();
    int long_case;
    int frames [$];
    load_case("long", long_case);
    frames = '{long_case};
    expect_frame(long_case);
    release_both_resets();
    program_frame(long_case, 1);
    ring_write(CONTROL, 16'h0001);
    @(negedge core_clk);
    source_frames(frames);
    wait_checked(1);
  endtask

  // RUN: CORE_RESET

  task automatic core_reset_midtraffic(input bit write_other, input int other);
    logic [15:0] frames_before;
    longint start;
    ring_read(FRAMES, frames_before);
    source_stop = 1;
    assert_core_reset();
    start = core_cycle;
    note($sformatf("core reset with FRAMES at %0d, %0d frames delivered", frames_before, frames_checked));
    expect_clear();
    wait (!source_busy);
    source_stop = 0;
    repeat (10) @(posedge ring_clk);
    wait_status_bit(0, 1'b0, "during core reset");
    expect_register(FRAMES, frames_before, "FRAMES snapshot during core reset");
    if (write_other)
      program_frame(other, 0);
    while (core_cycle < start + 120)
      @(posedge core_clk);
  endtask

  task automatic run_core_reset();
    int edges, first, other;
    int frames_before_reset [$];
    int frames_after_reset [$];
    int frames_last [$];
    load_case("edges", edges);
    first = edges;
    other = edges + 1;
    frames_before_reset = '{first, first, first};
    frames_after_reset = '{first, first};
    frames_last = '{other};
    lookahead_check = 0;

    release_both_resets();
    program_frame(first, 1);
    ring_write(CONTROL, 16'h0001);
    expect_frame(first);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames_before_reset);
      end
    join_none

    // one frame started
    wait (frames_checked == 0 && expect_beat >= 5);
    core_reset_midtraffic(0, 0);
    expect_frame(first);
    release_core_reset();
    fork
      source_frames(frames_after_reset);
    join_none
    wait_status_bit(0, 1'b1, "after core reset");
    wait_checked(1);

    // two frames started, the second one is in its termination steps
    repeat (300) @(posedge core_clk);
    core_reset_midtraffic(1, other);
    expect_frame(other);
    release_core_reset();
    source_junk(first, 200, 40);
    source_frames(frames_last);
    wait_checked(2);

    llr_reset_phase(edges + 2);
    llr_restart_phase(edges + 2);
    check_release_phases(0);
  endtask

  // RUN: RING_RESET

  task automatic ring_reset_mid_packet();
    note($sformatf("ring reset in mid-packet, %0d frames delivered", frames_checked));
    ring_busy = 1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = header(WRITE_REQUEST, 0, 0, LENGTH);
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = 16'h02A5;
    #(RING_PERIOD / 8.0);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (6) @(posedge ring_clk);
    ring_busy = 0;
    release_ring_reset();
  endtask

  // A write whose header arrives in the second synchronizer cycle after release must be ignored.
  task automatic ring_reset_early_write();
    note($sformatf("ring reset, %0d frames delivered", frames_checked));
    ring_busy = 1;
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    release_ring_port();
    ring_model_reset();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = header(WRITE_REQUEST, 0, 0, LENGTH);
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = 16'h0055;
    ring_received.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    if (ring_received.size() != 0 || out_header_pending)
      fail("the node answered a write in the synchronizer cycles after ring reset");
    ring_busy = 0;
    expect_register(LENGTH, 16'd16, "write in the synchronizer cycles after ring reset");
  endtask

  task automatic run_ring_reset();
    int edges, first, other;
    int frames [$];
    load_case("edges", edges);
    first = edges;
    other = edges + 1;
    frames = '{other, other, first};
    foreach (frames[index])
      expect_frame(frames[index]);

    release_both_resets();
    program_frame(other, 1);
    ring_write(CONTROL, 16'h0001);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
    join_none

    // one copy taken, reset cuts a write packet
    wait (frames_checked == 0 && expect_beat >= 3);
    ring_reset_mid_packet();
    expect_register(LENGTH, 16'd16, "first access after ring reset");
    check_read_write_registers("after ring reset");
    wait_status_bit(1, 1'b1, "shadow after ring reset");

    // two copies taken, the second one kept the shadow
    wait_checked(2);
    ring_reset_early_write();
    program_frame(first, 0);
    ring_write(CONTROL, 16'h0001);
    check_read_write_registers("after reprogramming");
    wait_checked(3);

    // the remaining release phases
    while (ring_releases < 6) begin
      ring_reset_mid_packet();
      expect_register(LENGTH, 16'd16, "first access after ring reset");
    end
    check_release_phases(1);
  endtask

  // RUN: RING_REGS

  task automatic send_flits(input logic [17:0] flits [$]);
    if (ring_busy)
      fail("two ring transfers overlap in the bench");
    ring_busy = 1;
    foreach (flits[index]) begin
      @(negedge ring_clk);
      ring_in_valid = flits[index][17];
      ring_in_first = flits[index][16];
      ring_in_data = flits[index][15:0];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    repeat (6) @(negedge ring_clk);
    ring_busy = 0;
  endtask

  task automatic expect_passed(input logic [15:0] head, input logic [15:0] data,
                               input logic [15:0] out_head, input string what);
    ring_packet_t response;
    bit received;
    ring_transfer(head, data, response, received);
    if (!received)
      fail($sformatf("%s: nothing left the node", what));
    else if (response.header !== out_head || response.data !== data)
      fail($sformatf("%s: got %04h %04h, expected %04h %04h", what, response.header, response.data,
                     out_head, data));
  endtask

  task automatic run_ring_regs();
    logic [15:0] value, previous [3];
    logic [17:0] flits [$];
    logic [7:0] unmapped [6] = '{8'h1E, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hFF};

    release_both_resets();
    wait_status_bit(0, 1'b1, "after reset");

    // reset values
    for (int address = 0; address <= STATUS; address++)
      expect_register(8'(address), address == STATUS ? 16'h0001 : default_register(address), "reset value");
    foreach (unmapped[index])
      expect_register(unmapped[index], 16'h0000, "unmapped address");

    // every bit both ways
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int address = 0; address <= CONTROL; address++) begin
        case (pattern)
          0: value = 16'(random_range(0, 65535));
          1: value = ~ring_model[address];
          default: value = address[0] ? 16'hA5A5 : 16'h5A5A;
        endcase
        ring_write(8'(address), value);
      end
      check_read_write_registers($sformatf("pattern %0d", pattern));
    end

    // read-only and unmapped registers ignore writes
    for (int index = 0; index < 3; index++)
      ring_read(8'(FRAMES + index), previous[index]);
    for (int index = 0; index < 3; index++)
      ring_write(8'(FRAMES + index), 16'hFFFF);
    for (int index = 0; index < 3; index++)
      expect_register(8'(FRAMES + index), previous[index], "read-only register after a write");
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], 16'hFFFF);
      expect_register(unmapped[index], 16'h0000, "unmapped address after a write");
    end
    check_read_write_registers("after writes to other addresses");

    // cut packets
    ring_write(LENGTH, 16'h0123);
    flits = '{{2'b11, header(WRITE_REQUEST, 0, 0, LENGTH)}};
    send_flits(flits);
    expect_register(LENGTH, 16'h0123, "header followed by nothing");
    flits = '{{2'b11, header(WRITE_REQUEST, 0, 0, LENGTH)}, {2'b11, header(WRITE_REQUEST, 0, 0, ITERATIONS)},
              {2'b10, 16'h0003}};
    send_flits(flits);
    ring_model[ITERATIONS] = 16'h0003;
    expect_register(LENGTH, 16'h0123, "header followed by another header");
    expect_register(ITERATIONS, 16'h0003, "header after a cut header");
    flits = '{{2'b11, header(WRITE_REQUEST, 0, 0, LENGTH)}, {2'b00, 16'h0000}, {2'b10, 16'h0345}};
    send_flits(flits);
    expect_register(LENGTH, 16'h0123, "data flit one cycle late");

    // requests for other nodes and responses pass through
    expect_passed(header(WRITE_REQUEST, 3, 0, LENGTH), 16'h0077, header(WRITE_REQUEST, 2, 0, LENGTH),
                  "write request with hop count 3");
    expect_passed(header(READ_REQUEST, 1, 6, CONTROL), 16'hBEEF, header(READ_REQUEST, 0, 6, CONTROL),
                  "read request with hop count 1");
    expect_passed(header(READ_REQUEST, 7, 0, 8'h05), 16'h1234, header(READ_REQUEST, 6, 0, 8'h05),
                  "read request with hop count 7");
    expect_passed(header(WRITE_RESPONSE, 0, 0, LENGTH), 16'h0042, header(WRITE_RESPONSE, 0, 0, LENGTH),
                  "write response");
    expect_passed(header(READ_RESPONSE, 2, 3, 8'h05), 16'h1234, header(READ_RESPONSE, 2, 3, 8'h05),
                  "read response");
    expect_register(LENGTH, 16'h0123, "after passing packets");

    // reserved bits of a taken request
    expect_passed(header(WRITE_REQUEST, 0, 5, LENGTH), 16'h0009, header(WRITE_RESPONSE, 0, 5, LENGTH),
                  "write request with reserved bits");
    ring_model[LENGTH] = 16'h0009;
    expect_register(LENGTH, 16'h0009, "write with reserved bits");

    // back-to-back packets
    flits = '{{2'b11, header(WRITE_REQUEST, 0, 0, 8'h05)}, {2'b10, 16'hC0DE},
              {2'b11, header(READ_REQUEST, 0, 0, 8'h05)}, {2'b10, 16'h0000},
              {2'b11, header(WRITE_REQUEST, 0, 0, 8'h06)}, {2'b10, 16'hFACE}};
    ring_received.delete();
    send_flits(flits);
    if (ring_received.size() != 3)
      fail($sformatf("%0d responses to three back-to-back packets", ring_received.size()));
    else if (ring_received[1].header !== header(READ_RESPONSE, 0, 0, 8'h05) || ring_received[1].data !== 16'hC0DE)
      fail($sformatf("back-to-back read answered %04h %04h", ring_received[1].header, ring_received[1].data));
    ring_model[5] = 16'hC0DE;
    ring_model[6] = 16'hFACE;
    check_read_write_registers("at the end");
  endtask

  // RUN: RACE

  bit race_stop = 0;
  bit race_streaming = 0;
  logic [15:0] race_value [2];

  // Back-to-back writes to SHIFT0, alternating between the default and its complement.
  task automatic shift0_stream();
    logic [15:0] sent [$];
    int which;
    race_streaming = 1;
    ring_busy = 1;
    ring_received.delete();
    which = 0;
    while (!race_stop) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = 1'b1;
      ring_in_data = header(WRITE_REQUEST, 0, 0, 8'h00);
      @(negedge ring_clk);
      ring_in_first = 1'b0;
      ring_in_data = race_value[which];
      sent.push_back(race_value[which]);
      which = 1 - which;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(negedge ring_clk);
    ring_model[0] = race_value[1 - which];
    if (ring_received.size() != sent.size())
      fail($sformatf("%0d responses to %0d SHIFT0 writes", ring_received.size(), sent.size()));
    foreach (sent[index])
      if (index < ring_received.size())
        if (ring_received[index].header !== header(WRITE_RESPONSE, 0, 0, 8'h00)
            || ring_received[index].data !== sent[index])
          fail($sformatf("SHIFT0 write %0d answered %04h %04h", index, ring_received[index].header,
                         ring_received[index].data));
    note($sformatf("%0d SHIFT0 writes", sent.size()));
    ring_busy = 0;
    race_streaming = 0;
  endtask

  task automatic run_race();
    int race;
    int frames [$];
    int main_seen, alt_seen, steered;
    string table_name;
    load_case("race", race);
    frames = '{race, race + 1, race + 2};
    foreach (frames[index]) begin
      expect_frame(frames[index]);
      if (!frame_has_alt[frames[index]])
        fail("race case has no dec_alt.hex");
    end
    race_value[0] = frame_register(race, 0);
    race_value[1] = ~race_value[0];
    race_mode = 1;
    steered = 0;

    release_both_resets();
    program_frame(race, 1);
    ring_write(CONTROL, 16'h0001);
    fork
      shift0_stream();
      begin
        repeat (20) @(posedge ring_clk);
        @(negedge core_clk);
        source_frames(frames);
      end
      begin
        // Two frames have started under the stream. If they took the same table, the third
        // start is steered to the other one, so that both tables are exercised.
        wait_checked(2);
        main_seen = (race_class[0] == 1) + (race_class[1] == 1);
        alt_seen = (race_class[0] == 2) + (race_class[1] == 2);
        if (main_seen == 0 || alt_seen == 0) begin
          race_stop = 1;
          wait (!race_streaming);
          steered = main_seen != 0 ? 2 : (alt_seen != 0 ? 1 : 0);
          if (steered != 0)
            ring_write(8'h00, race_value[steered - 1]);
        end else begin
          wait (frames_checked == 2 && expect_beat > 0);
          race_stop = 1;
        end
      end
    join
    wait_checked(3);

    main_seen = 0;
    alt_seen = 0;
    for (int seq = 0; seq < 3; seq++) begin
      case (race_class[seq])
        1: table_name = "the default SHIFT0";
        2: table_name = "the complemented SHIFT0";
        default: table_name = "either table (equal outputs)";
      endcase
      note($sformatf("frame %0d took %s", seq, table_name));
      main_seen += race_class[seq] == 1;
      alt_seen += race_class[seq] == 2;
    end
    if (steered != 0 && race_class[2] != steered && race_class[2] != 3)
      fail("the steered third frame did not take the SHIFT0 value held for it");
    if (main_seen == 0 || alt_seen == 0) begin
      if (steered == 0 && main_seen + alt_seen < 2)
        note("outputs of the two tables are equal in too many frames to force both");
      else
        fail($sformatf("only one table occurred (%0d default, %0d complemented)", main_seen, alt_seen));
    end
    if (steered != 0)
      note("third frame steered with a held SHIFT0 value");
  endtask

  // RUN: CUT

  task automatic run_cut();
    int cut;
    int frames [$];
    logic [15:0] status_before, status_after;
    load_case("cut", cut);
    frames = '{cut, cut + 1};
    foreach (frames[index])
      expect_frame(frames[index]);

    release_both_resets();
    program_frame(frames[0], 1);
    read_frames_base();
    ring_read(STATUS, status_before);
    ring_write(CONTROL, 16'h0001);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
      follow_configurations(frames);
    join
    wait_checked(frames.size());
    repeat (40) @(posedge ring_clk);
    ring_read(STATUS, status_after);
    if (status_after[15:8] != 8'(status_before[15:8] + 1))
      fail($sformatf("STATUS cut count went from %0d to %0d", status_before[15:8], status_after[15:8]));
    expect_register(FRAMES, frames_base + 16'd2, "frames started after the cut case");
  endtask

  // RUN: NO_CONFIG

  task automatic run_no_config();
    int edges;
    int frames [$];
    logic [15:0] status;
    longint start;
    load_case("edges", edges);
    frames = '{edges};
    expect_frame(edges);
    forbid_output = 1;

    repeat (6) @(posedge ring_clk);
    release_core_reset();
    fork
      source_frames(frames);
    join_none
    start = core_cycle;
    while (core_cycle < start + 3000)
      @(posedge core_clk);
    if (llr_accepted == 0)
      fail("no LLR beat taken while the ring was in reset");

    release_ring_reset();
    wait_status_bit(0, 1'b1, "core out of reset");
    ring_read(STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %04h shows a valid shadow before any configuration", status));
    expect_register(CONTROL, 16'h0000, "CONTROL after ring reset");
    start = core_cycle;
    while (core_cycle < start + 3000)
      @(posedge core_clk);

    program_frame(edges, 1);
    forbid_output = 0;
    ring_write(CONTROL, 16'h0001);
    wait_checked(1);
    repeat (20) @(posedge ring_clk);
    wait_status_bit(1, 1'b1, "shadow after the frame");
  endtask

  // RUN: COMPLEMENT

  // Junk beats follow the L = 4 frame while the window is still on the frame before it. They
  // are held until the L = 4 frame starts and then dropped, because only then is its length known.
  task automatic run_complement();
    int complement;
    int frames [$];
    logic [15:0] positions_base, status_before, status_after;
    load_case("complement", complement);
    frames = '{complement, complement + 1, complement + 2};
    foreach (frames[index])
      expect_frame(frames[index]);

    release_both_resets();
    program_frame(frames[0], 1);
    read_frames_base();
    ring_read(POSITIONS, positions_base);
    ring_read(STATUS, status_before);
    ring_write(CONTROL, 16'h0001);
    fork
      begin
        @(negedge core_clk);
        source_frames(frames[0:1]);
        source_junk(frames[2], 0, 40);
        source_frames(frames[2:2]);
      end
      follow_configurations(frames);
    join
    wait_checked(frames.size());

    // two termination steps run after the last output beat
    repeat (2 * 2150 + 200) @(posedge core_clk);
    repeat (40) @(posedge ring_clk);
    wait_status_bit(2, 1'b0, "window idle after the complement case");
    expect_register(FRAMES, frames_base + 16'd3, "frames started after the complement case");
    expect_register(POSITIONS, positions_base + 16'd16, "positions decided after the complement case");
    ring_read(STATUS, status_after);
    if (status_after[15:8] != status_before[15:8])
      fail($sformatf("STATUS cut count went from %0d to %0d without a cut frame", status_before[15:8],
                     status_after[15:8]));
  endtask

  // LLR PORT: GAP PHASE OF STARVE

  localparam int GAP_CYCLES_MAX = 8;

  // Three stretches of 512 beats: bursts of 1 .. 8 beats after gaps of 1 .. 8 cycles (every
  // pair), random gaps of 0 .. 8 cycles, and groups of three full-rate bursts of 2 .. 6 beats
  // with one-cycle gaps between them. Each group follows a gap of 12 cycles, because at full
  // rate the loader falls behind and the port would never take two beats in a row again.
  task automatic llr_gaps_phase(input int workload);
    int beat, target;
    int frames [$];
    string histogram;
    frames = '{workload, workload + 1};
    foreach (frames[index])
      expect_frame(frames[index]);
    target = frames_checked + frames.size();

    beat = 0;
    while (beat < 512)
      for (int length = 1; length <= GAP_CYCLES_MAX; length++)
        for (int gap = 1; gap <= GAP_CYCLES_MAX; gap++) begin
          if (beat < 512)
            gap_plan[beat] = gap;
          beat += length;
        end
    for (beat = 512; beat < 1024; beat++)
      gap_plan[beat] = random_range(0, 1) == 0 ? 0 : random_range(1, GAP_CYCLES_MAX);
    beat = 1024;
    while (beat < 1536) begin
      gap_plan[beat] = 12;
      for (int burst_index = 0; burst_index < 3; burst_index++) begin
        if (burst_index > 0 && beat < 1536)
          gap_plan[beat] = 1;
        beat += random_range(2, 6);
      end
    end
    planned_gaps = 1;

    // coverage of this phase only, with dec_ready high again
    foreach (gap_lengths[length])
      gap_lengths[length] = 0;
    burst_gaps = 0;
    ready_falls = 0;
    toggle_checks = 0;
    lookahead_check = 1;
    toggle_inputs = 1;

    note("gap phase");
    program_frame(frames[0], 0);
    @(negedge core_clk);
    source_frames(frames);
    wait (frames_checked >= target);

    histogram = "";
    for (int length = 1; length <= 9; length++)
      histogram = {histogram, $sformatf(" %0d", gap_lengths[length])};
    note($sformatf("gaps of 1 .. 8 and 9 or more cycles:%s", histogram));
    note($sformatf("%0d one-cycle gaps with two beats taken back to back on each side", burst_gaps));
    note($sformatf("%0d falls of llr_ready, %0d mid-cycle input checks", ready_falls, toggle_checks));
    for (int length = 1; length <= GAP_CYCLES_MAX; length++)
      if (gap_lengths[length] == 0)
        fail($sformatf("no gap of %0d cycles between beats", length));
    if (burst_gaps == 0)
      fail("no one-cycle gap between two full-rate bursts");
    if (toggle_checks == 0)
      fail("the mid-cycle input check did not run");
  endtask

  // LLR PORT: STALL PHASE OF DEC_STALL

  localparam int STALL_SPACING = 8;

  // Every eighth beat ends a burst of four. The first beat of the burst leaves the port register
  // at once, the second is held there because the loader takes at most one beat every second
  // cycle, and the third goes into the skid register, so llr_ready falls with the fourth
  // offered. The other beats come every seventh cycle, which drains the loader before the next
  // burst. Position q aims at the beat indices congruent to q modulo 8, so twelve positions
  // reach every index.
  task automatic llr_stall_phase(input int workload);
    int beats, position_beat, hit, target;
    int frames [$];
    longint falls;
    string missing;
    frames = '{workload + 2, workload + 3};
    foreach (frames[index])
      expect_frame(frames[index]);
    target = frames_checked + frames.size();

    beats = 0;
    foreach (frames[index])
      beats += frame_llr_count[frames[index]];
    for (int beat = 0; beat < beats; beat++)
      gap_plan[beat] = 6;
    for (int beat = 3; beat < beats; beat++) begin
      position_beat = beat % POSITION_BEATS;
      if ((position_beat + STALL_SPACING - (beat / POSITION_BEATS) % STALL_SPACING) % STALL_SPACING == 0) begin
        gap_plan[beat - 2] = 0;
        gap_plan[beat - 1] = 0;
        gap_plan[beat] = 0;
      end
    end
    planned_gaps = 1;

    // the output stall above also dropped llr_ready, so count this phase only
    foreach (phase_falls[phase])
      phase_falls[phase] = 0;
    ready_falls = 0;
    lookahead_check = 1;

    note("LLR stall phase");
    program_frame(frames[0], 0);
    @(negedge core_clk);
    source_frames(frames);
    wait (frames_checked >= target);

    hit = 0;
    falls = 0;
    missing = "";
    for (int phase = 0; phase < POSITION_BEATS; phase++) begin
      falls += phase_falls[phase];
      if (phase_falls[phase] > 0)
        hit++;
      else
        missing = {missing, $sformatf(" %0d", phase)};
    end
    note($sformatf("llr_ready fell under an offered beat at %0d of %0d beat indices (%0d falls, %0d in all)",
                   hit, POSITION_BEATS, falls, ready_falls));
    if (hit != POSITION_BEATS)
      fail($sformatf("llr_ready never fell under an offered beat at indices%s", missing));
  endtask

  // LLR PORT: RESET PHASES OF CORE_RESET

  localparam int RESET_POINTS = 5;

  task automatic core_reset_now(input string where);
    core_rst_n = 1'b0;
    note($sformatf("core reset %s, %0d LLR beats taken, %0d frames delivered", where, llr_accepted,
                   frames_checked));
    source_stop = 1;
    expect_clear();
    wait (!source_busy);
    source_stop = 0;
  endtask

  // A junk beat is offered through the reset and held until it is taken after the release.
  task automatic release_with_junk(input logic [23:0] data);
    bit taken;
    @(negedge core_clk);
    offered_phase = -1;
    llr_valid = 1'b1;
    llr_first = 1'b0;
    llr_data = data;
    repeat (7) @(negedge core_clk);
    release_core_reset();
    send_beat({1'b0, data}, -1, taken);
    llr_valid = 1'b0;
  endtask
  // Junk beats and then a whole frame. Once the window is idle, FRAMES must have risen by one
  // and the cut count must not have moved, so no beat from before the reset started a frame.
  task automatic decode_after_reset(input int frame);
    logic [15:0] frames_before, status_before, status_after;
    int target;
    int frames [$];
    wait_status_bit(0, 1'b1, "core out of reset");
    repeat (24) @(posedge ring_clk);
    ring_read(FRAMES, frames_before);
    ring_read(STATUS, status_before);
    frames = '{frame};
    expect_frame(frame);
    target = frames_checked + 1;
    planned_gaps = 0;
    @(negedge core_clk);
    source_junk(frame, 0, 16);
    source_frames(frames);
    wait (frames_checked >= target);
    repeat (2500) @(posedge core_clk);
    wait_status_bit(2, 1'b0, "window idle after the frame");
    expect_register(FRAMES, frames_before + 16'd1, "frames started after a core reset");
    ring_read(STATUS, status_after);
    if (status_after[15:8] != status_before[15:8])
      fail($sformatf("STATUS cut count went from %0d to %0d after a core reset", status_before[15:8],
                     status_after[15:8]));
  endtask

  task automatic reset_in_transfer(input int point, input int frame);
    int frames [$];
    longint start;
    bit reached;
    string where;
    foreach (gap_plan[index])
      gap_plan[index] = 0;
    case (point)
      0: begin
        frames = '{frame};
        where = "in position 1 with the skid register full";
      end
      1: begin
        frames = '{frame, frame};
        gap_plan[frame_llr_count[frame] - 2] = 16;
        where = "with the first beat of the next frame in the skid register";
      end
      2: begin
        frames = '{frame};
        foreach (gap_plan[index])
          gap_plan[index] = 2;
        where = "with a beat in the port register and llr_ready high";
      end
      3: begin
        frames = '{frame, frame};
        where = "after 300 cycles of llr_ready low under an offered beat";
      end
      default: begin
        frames = '{frame};
        for (int beat = 0; beat < frame_llr_count[frame]; beat += 3)
          gap_plan[beat] = 8;
        where = "with the skid register full and llr_valid low";
      end
    endcase
    planned_gaps = 1;
    foreach (frames[index])
      expect_frame(frames[index]);

    start = llr_accepted;
    source_busy = 1;
    fork
      begin
        @(negedge core_clk);
        source_frames(frames);
      end
      begin
        reached = 0;
        while (source_busy && !reached) begin
          @(posedge core_clk);
          #(core_period * 0.3);
          case (point)
            0: reached = accepted_now && !llr_ready && llr_accepted - start >= 200;
            1: reached = accepted_now && !llr_ready && accepted_first && llr_accepted - start > 1;
            2: reached = accepted_now && llr_ready && llr_accepted - start >= 300;
            3: reached = blocked_run >= 300;
            default: begin
              if (accepted_now && !llr_ready && llr_accepted - start >= 100) begin
                #(core_period * 0.3);
                reached = !llr_valid && !llr_ready;
              end
            end
          endcase
        end
        if (!reached)
          fail({"reset point not reached: ", where});
        core_reset_now(where);
      end
    join
  endtask

  task automatic llr_reset_phase(input int frame);
    reset_offered_cycles = 0;
    program_frame(frame, 0);
    decode_after_reset(frame);
    for (int point = 0; point < RESET_POINTS; point++) begin
      reset_in_transfer(point, frame);
      release_with_junk(24'(32'hA5C3_0F00 + point));
      decode_after_reset(frame);
    end
    note($sformatf("%0d core cycles in reset with llr_valid high", reset_offered_cycles));
    if (reset_offered_cycles == 0)
      fail("no beat was offered during a core reset");
  endtask

  // After a core reset in mid-transfer the next beat is offered in the first cycle after the
  // release: the first beat of a frame, a junk beat and then the frame, and the first beat of
  // a frame with a second reset before llr_ready has risen.
  task automatic llr_restart_phase(input int frame);
    int target;
    int frames [$];
    longint start;
    bit taken, reached;
    frames = '{frame};
    toggle_checks = 0;
    toggle_inputs = 1;

    for (int variant = 0; variant < 3; variant++) begin
      expect_frame(frame);
      start = llr_accepted;
      source_busy = 1;
      fork
        begin
          @(negedge core_clk);
          source_frames(frames);
        end
      join_none
      reached = 0;
      while (source_busy && !reached) begin
        @(posedge core_clk);
        #(core_period * 0.3);
        reached = accepted_now && !llr_ready && llr_accepted - start >= 150 + 100 * variant;
      end
      if (!reached)
        fail("the skid register never filled in the first frame");
      core_reset_now("with the skid register full");
      repeat (3) @(negedge core_clk);

      expect_frame(frame);
      target = frames_checked + 1;
      first_take_cycle = -1;
      release_core_reset();
      case (variant)
        0: source_frames(frames);
        1: begin
          send_beat({1'b0, llr_memory[frame_llr_start[frame] + 7][23:0]}, -1, taken);
          source_frames(frames);
        end
        default: begin
          fork
            source_frames(frames);
            begin
              @(posedge core_clk);
              #(core_period * 0.3);
              core_rst_n = 1'b0;
              note("core reset again in the second cycle after the release");
              repeat (3) @(negedge core_clk);
              release_core_reset();
              first_take_cycle = -1;
            end
          join
        end
      endcase
      wait (frames_checked >= target);
      note($sformatf("beat offered from the first cycle after the release, taken in cycle %0d",
                     first_take_cycle));
      if (first_take_cycle < 3)
        fail($sformatf("first beat after the release taken in cycle %0d", first_take_cycle));
    end
    if (toggle_checks == 0)
      fail("the mid-cycle input check did not run");
  endtask

  // RUN SELECTION

  initial begin
    longint limit_cycles;
    int seed;

    void'($value$plusargs("period_ns=%f", core_period));
    period_known = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    if ($test$plusargs("toggle_inputs"))
      toggle_inputs = 1;
    ring_model_reset();
    $display("INFO %s: core period %0.3f ns, ring period %0.1f ns", test_name, core_period, RING_PERIOD);

    case (test_name)
      "workload":   limit_cycles = 400000;
      "edges":      limit_cycles = 200000;
      "dec_stall":  limit_cycles = 330000;
      "starve":     limit_cycles = 380000;
      "long":       limit_cycles = 200000;
      "core_reset": limit_cycles = 430000;
      "ring_reset": limit_cycles = 250000;
      "ring_regs":  limit_cycles = 100000;
      "race":       limit_cycles = 200000;
      "cut":        limit_cycles = 250000;
      "no_config":  limit_cycles = 150000;
      "complement": limit_cycles = 150000;
      default:      limit_cycles = 0;
    endcase
    if (limit_cycles == 0) begin
      fail($sformatf("unknown run '%s'", test_name));
      $finish;
    end
    watchdog_ns = real'(limit_cycles) * core_period;
    power_up();

    case (test_name)
      "workload":   run_workload();
      "edges":      run_edges();
      "dec_stall":  run_dec_stall();
      "starve":     run_starve();
      "long":       run_long();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_regs":  run_ring_regs();
      "race":       run_race();
      "cut":        run_cut();
      "no_config":  run_no_config();
      "complement": run_complement();
      default: ;
    endcase

    // trailing beats would show up here
    repeat (200) @(posedge core_clk);
    if (expect_frames.size() != 0)
      fail($sformatf("%0d frames not delivered", expect_frames.size()));
    note($sformatf("%0d frames checked, %0d LLR beats taken, %0d core cycles", frames_checked, llr_accepted,
                   core_cycle));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    bench_done = 1;
  end

endmodule
