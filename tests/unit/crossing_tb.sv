// Testbench for the configuration and status crossing with unrelated core and ring clocks.
`timescale 1ns / 1ps

module crossing_tb;

    localparam int CONFIG_WIDTH = 397;
    localparam realtime COPY_TIMEOUT = 1000.0;

    // CLOCKS AND RESETS
    realtime core_period = 7.142;
    realtime ring_period = 40.0;
    realtime core_phase = 0.0;
    realtime ring_phase = 0.0;
    logic    core_clk = 1'b0;
    logic    ring_clk = 1'b0;
    logic    core_port_rst_n = 1'b0;
    logic    ring_port_rst_n = 1'b0;
    logic    core_rst_n;
    logic    ring_rst_n;
    logic    scan_mode = 1'b0;
    logic    scan_en = 1'b0;

    initial begin
        int value;
        if ($value$plusargs("core_period_ps=%d", value)) begin
            core_period = value / 1000.0;
        end
        if ($value$plusargs("ring_period_ps=%d", value)) begin
            ring_period = value / 1000.0;
        end
        if ($value$plusargs("core_phase_ps=%d", value)) begin
            core_phase = value / 1000.0;
        end
        if ($value$plusargs("ring_phase_ps=%d", value)) begin
            ring_phase = value / 1000.0;
        end
        if ($value$plusargs("seed=%d", value)) begin
            value = $urandom(value);
        end
        fork
            begin
                #(core_phase);
                forever begin
                    #(core_period / 2.0);
                    core_clk = ~core_clk;
                end
            end
            begin
                #(ring_phase);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none
    end

    ldpcd_reset_synchronizer u_core_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_port_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    ldpcd_reset_synchronizer u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_port_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (ring_rst_n)
    );

    // DUT
    logic         reg_write = 1'b0;
    logic [7:0]   reg_address = 8'd0;
    logic [15:0]  reg_write_data = 16'd0;
    logic [15:0]  reg_read_data;
    logic [383:0] ring_shift_table;
    logic [9:0]   ring_frame_length;
    logic [2:0]   ring_iterations;
    logic         ring_config_valid;
    logic [15:0]  ring_frames_started;
    logic [15:0]  ring_positions_decided;
    logic [7:0]   ring_frames_cut;
    logic         ring_shadow_valid;
    logic         ring_window_busy;
    logic         ring_core_active;
    logic         copy_start = 1'b0;
    logic         copy_done;
    logic [383:0] shift_table;
    logic [9:0]   frame_length;
    logic [2:0]   iterations;
    logic         shadow_valid;
    logic [15:0]  frames_started;
    logic [15:0]  positions_decided;
    logic [7:0]   frames_cut;
    logic         window_busy;

    ldpcd_ring_registers u_registers (
        .clk               (ring_clk),
        .rst_n             (ring_rst_n),
        .scan_en           (scan_en),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .shift_table       (ring_shift_table),
        .frame_length      (ring_frame_length),
        .iterations        (ring_iterations),
        .config_valid      (ring_config_valid),
        .frames_started    (ring_frames_started),
        .positions_decided (ring_positions_decided),
        .frames_cut        (ring_frames_cut),
        .shadow_valid      (ring_shadow_valid),
        .window_busy       (ring_window_busy),
        .core_active       (ring_core_active)
    );

    ldpcd_config_crossing u_crossing (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_rst_n),
        .scan_en                (scan_en),
        .ring_shift_table       (ring_shift_table),
        .ring_frame_length      (ring_frame_length),
        .ring_iterations        (ring_iterations),
        .ring_config_valid      (ring_config_valid),
        .ring_frames_started    (ring_frames_started),
        .ring_positions_decided (ring_positions_decided),
        .ring_frames_cut        (ring_frames_cut),
        .ring_shadow_valid      (ring_shadow_valid),
        .ring_window_busy       (ring_window_busy),
        .ring_core_active       (ring_core_active),
        .copy_start             (copy_start),
        .copy_done              (copy_done),
        .shift_table            (shift_table),
        .frame_length           (frame_length),
        .iterations             (iterations),
        .shadow_valid           (shadow_valid),
        .frames_started         (frames_started),
        .positions_decided      (positions_decided),
        .frames_cut             (frames_cut),
        .window_busy            (window_busy)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // CORE STATUS SOURCE
    // One counter feeds every status field, so a snapshot that mixes two
    // core cycles breaks the relation checked on the ring side.
    logic [15:0] status_count;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_count <= 16'd0;
        end else begin
            status_count <= status_count + 16'd1;
        end
    end

    assign frames_started = status_count;
    assign positions_decided = ~status_count;
    assign frames_cut = status_count[7:0] ^ 8'ha5;
    assign window_busy = status_count[0] ^ status_count[3];

    // STATUS MONITOR
    int  snapshot_gap = 0;
    int  snapshot_gap_limit = 0;
    int  running_cycles = 0;
    bit  expect_frozen = 1'b0;
    logic [15:0] frozen_frames;
    logic [15:0] last_frames = 16'd0;

    always @(negedge ring_clk) begin
        if (ring_frames_started != 16'd0 || ring_positions_decided != 16'd0 || ring_frames_cut != 8'd0 || ring_window_busy) begin
            if (ring_positions_decided != ~ring_frames_started || ring_frames_cut != (ring_frames_started[7:0] ^ 8'ha5) ||
                ring_window_busy != (ring_frames_started[0] ^ ring_frames_started[3])) begin
                check(1'b0, $sformatf("snapshot mixes core cycles: %04x %04x %02x %b", ring_frames_started,
                                      ring_positions_decided, ring_frames_cut, ring_window_busy));
            end
        end
        if (expect_frozen) begin
            if (ring_frames_started != frozen_frames) begin
                check(1'b0, "snapshot changed while the core is in reset");
            end
        end
        if (ring_rst_n && core_port_rst_n && ring_core_active) begin
            running_cycles++;
        end else begin
            running_cycles = 0;
        end
        if (ring_frames_started != last_frames || !ring_rst_n) begin
            snapshot_gap = 0;
        end else begin
            snapshot_gap++;
        end
        last_frames = ring_frames_started;
        if (running_cycles > 10 && snapshot_gap > snapshot_gap_limit) begin
            snapshot_gap_limit = snapshot_gap;
        end
    end

    // COPY MONITOR
    int      copies_done = 0;
    int      handshakes = 0;
    realtime last_done_time;
    logic [15:0] staged_shift0;
    logic    copy_done_last = 1'b0;

    always @(posedge core_clk) begin
        if (copy_done) begin
            copies_done++;
            last_done_time = $realtime;
        end
        if (copy_done && copy_done_last) begin
            check(1'b0, "copy_done longer than one cycle");
        end
        copy_done_last = copy_done;
    end

    // The staging must load at the first ring edge that sees the synchronized
    // request, and a register written at that edge is not in the copy.
    logic request_seen_last = 1'b0;
    bit   load_edge = 1'b0;
    bit   started = 1'b0;   // set once both sides have left the first reset
    logic [CONFIG_WIDTH:0] staging_last = '0;

    always @(posedge ring_clk) begin
        load_edge = 1'b0;
        if (u_crossing.copy_request_seen && !request_seen_last && u_crossing.core_running_seen) begin
            handshakes++;
            staged_shift0 = ring_shift_table[15:0];
            load_edge = 1'b1;
        end
        request_seen_last = u_crossing.copy_request_seen;
    end

    always @(negedge ring_clk) begin
        if ({u_crossing.staged_valid, u_crossing.config_staging} != staging_last && !load_edge && started) begin
            check(1'b0, "staging changed outside its load edge");
        end
        staging_last = {u_crossing.staged_valid, u_crossing.config_staging};
    end

    // CORE RESET SEEN BY THE RING
    bit seen_core_reset = 1'b0;

    always @(posedge ring_clk) begin
        if (!u_crossing.core_running_seen) begin
            seen_core_reset = 1'b1;
        end
    end

    // PHANTOM MONITOR
    bit quiet = 1'b0;

    always @(negedge core_clk) begin
        if (quiet && (u_crossing.copy_request || u_crossing.copy_acknowledge || copy_done)) begin
            check(1'b0, "handshake activity without a copy request");
        end
    end

    // SHIFT0 HISTORY
    realtime     shift0_time [$];
    logic [15:0] shift0_value [$];

    always @(ring_shift_table[15:0]) begin
        shift0_time.push_back($realtime);
        shift0_value.push_back(ring_shift_table[15:0]);
    end

    function automatic bit shift0_held_between(input logic [15:0] value, input realtime start, input realtime finish);
        for (int i = 0; i < shift0_time.size(); i++) begin
            if (shift0_value[i] == value && shift0_time[i] <= finish &&
                (i + 1 == shift0_time.size() || shift0_time[i + 1] >= start)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // DRIVERS
    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        @(negedge ring_clk);
        reg_write = 1'b1;
        reg_address = address;
        reg_write_data = data;
        @(negedge ring_clk);
        reg_write = 1'b0;
    endtask

    // Writes a random configuration and returns the shadow it should give.
    task automatic write_config(input bit valid, output logic [CONFIG_WIDTH-1:0] expected);
        for (int n = 0; n < 24; n++) begin
            ring_write(8'(n), 16'($urandom));
        end
        ring_write(8'h18, 16'($urandom_range(4, 1023)));
        ring_write(8'h19, 16'($urandom_range(1, 4)));
        ring_write(8'h1a, 16'(valid));
        @(negedge ring_clk);
        expected = {ring_iterations, ring_frame_length, ring_shift_table};
    endtask

    function automatic logic [CONFIG_WIDTH-1:0] shadow();
        return {iterations, frame_length, shift_table};
    endfunction

    task automatic start_copy();
        @(negedge core_clk);
        copy_start = 1'b1;
        @(negedge core_clk);
        copy_start = 1'b0;
    endtask

    // Runs one copy to its end and reports whether copy_done came in time.
    task automatic copy(output bit done, output realtime start_time, output realtime done_time);
        int done_before;
        done_before = copies_done;
        start_time = $realtime;
        start_copy();
        while (copies_done == done_before && $realtime - start_time < COPY_TIMEOUT) begin
            @(negedge core_clk);
        end
        done = copies_done != done_before;
        done_time = last_done_time;
        check(done, "copy_done within the timeout");
        check(copies_done == done_before + 1, "exactly one copy_done per copy");
        @(negedge core_clk);
    endtask

    task automatic copy_expect(input logic [CONFIG_WIDTH-1:0] expected, input bit expected_valid, input string what);
        bit      done;
        realtime start_time;
        realtime done_time;
        copy(done, start_time, done_time);
        check(shadow_valid == expected_valid, {what, ": shadow valid"});
        if (expected_valid) begin
            check(shadow() == expected, {what, ": shadow contents"});
        end
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) begin
            @(negedge ring_clk);
        end
    endtask

    // Long enough for either side to see a change on the other through its synchronizers.
    task automatic settle();
        wait_ring(4);
        repeat (8) begin
            @(negedge core_clk);
        end
    endtask

    task automatic release_resets();
        #(ring_period * 1.3);
        core_port_rst_n = 1'b1;
        ring_port_rst_n = 1'b1;
        settle();
    endtask

    function automatic bit at_point(input int point, input int done_before);
        case (point)
            0: return u_crossing.copy_request && !u_crossing.copy_request_seen;
            1: return u_crossing.copy_request_seen && !u_crossing.copy_acknowledge;
            2: return u_crossing.copy_acknowledge && !u_crossing.copy_acknowledge_seen;
            3: return u_crossing.copy_acknowledge_seen && u_crossing.copy_request;
            4: return !u_crossing.copy_request && u_crossing.copy_acknowledge && u_crossing.copy_acknowledge_seen;
            5: return !u_crossing.copy_acknowledge && u_crossing.copy_acknowledge_seen;
            default: return copies_done != done_before && !u_crossing.copy_acknowledge && !u_crossing.copy_acknowledge_seen;
        endcase
    endfunction

    // Polls every 0.1 ns until the copy handshake reaches a point, or gives up.
    task automatic wait_point(input int point, input int done_before, output bit reached);
        realtime start_time;
        start_time = $realtime;
        while (!at_point(point, done_before) && $realtime - start_time < COPY_TIMEOUT) begin
            #0.1;
        end
        reached = at_point(point, done_before);
    endtask

    // Makes the number of finished handshakes odd or even.
    task automatic set_parity(input int parity, input logic [CONFIG_WIDTH-1:0] expected);
        while (handshakes % 2 != parity) begin
            copy_expect(expected, 1'b1, "parity copy");
        end
    endtask

    // RESET AT A POINT OF THE HANDSHAKE
    task automatic reset_during_copy(input bit ring_side, input int point, input int parity);
        logic [CONFIG_WIDTH-1:0] config_a;
        logic [CONFIG_WIDTH-1:0] config_b;
        logic [CONFIG_WIDTH-1:0] config_c;
        bit      reached;
        int      done_before;
        realtime start_time;
        realtime hold;
        string   name;

        name = $sformatf("%0s reset at point %0d after %0s handshakes", ring_side ? "ring" : "core", point,
                         (parity != 0) ? "odd" : "even");

        write_config(1'b1, config_a);
        copy_expect(config_a, 1'b1, {name, ", copy A"});
        set_parity(parity, config_a);
        write_config(1'b1, config_b);

        done_before = copies_done;
        seen_core_reset = 1'b0;
        start_time = $realtime;
        fork
            start_copy();
        join_none
        wait_point(point, done_before, reached);
        check(reached, {name, ": point reached"});
        // the acknowledge takes up to two core cycles to be seen, so point 2 is stretched
        #($urandom_range(0, (point == 2) ? 15000 : 3000) / 1000.0);
        if ($urandom_range(0, 1) != 0) begin
            hold = $urandom_range(100, 10000) / 1000.0;
        end else begin
            hold = $urandom_range(10000, 200000) / 1000.0;
        end
        if (ring_side) begin
            ring_port_rst_n = 1'b0;
            #(hold);
            ring_port_rst_n = 1'b1;
        end else begin
            core_port_rst_n = 1'b0;
            #(hold);
            core_port_rst_n = 1'b1;
        end
        wait fork;

        if (ring_side) begin
            // the copy ends, with config A kept or config B taken, never a mix
            settle();
            check(copies_done == done_before + 1, {name, ": exactly one copy_done"});
            check(last_done_time - start_time < COPY_TIMEOUT, {name, ": copy_done in time"});
            check(shadow_valid, {name, ": shadow still valid"});
            check(shadow() == config_a || shadow() == config_b, {name, ": shadow is A or B"});
            if (point >= 3) begin
                check(shadow() == config_b, {name, ": B was captured done_before the reset"});
            end
            if (point <= 1) begin
                check(shadow() == config_a, {name, ": A kept"});
            end
            $display("%0s, held %0.3f ns: shadow %0s", name, hold, (shadow() == config_b) ? "B" : "A");
        end else begin
            settle();
            check(copies_done <= done_before + 1, {name, ": at most one copy_done"});
            check(!shadow_valid, {name, ": shadow invalid after core reset"});
            $display("%0s, held %0.3f ns: ring %0s the reset", name, hold, seen_core_reset ? "saw" : "missed");
        end

        // nothing moves without a request
        wait_ring(8);
        quiet = 1'b1;
        wait_ring(30);
        quiet = 1'b0;

        if (ring_side) begin
            config_c = shadow();
            copy_expect(config_c, 1'b1, {name, ", ring registers after reset refused"});
            check(!ring_config_valid && ring_shift_table == ldpcd_pkg::DEFAULT_SHIFT_TABLE && ring_frame_length == 10'd16 &&
                  ring_iterations == 3'd4, {name, ": ring registers at reset values"});
        end else begin
            copy_expect(config_b, 1'b1, {name, ", B after core reset"});
        end
        write_config(1'b1, config_c);
        copy_expect(config_c, 1'b1, {name, ", fresh copy C"});
    endtask

    // TESTS
    logic [CONFIG_WIDTH-1:0] expected;
    logic [CONFIG_WIDTH-1:0] kept;
    bit      done;
    realtime start_time;
    realtime done_time;
    int      stream_ok;
    int      gap_allowed;

    initial begin
        // reach the asynchronous resets through scan bypass first
        scan_mode = 1'b1;
        core_port_rst_n = 1'b1;
        ring_port_rst_n = 1'b1;
        #1;
        core_port_rst_n = 1'b0;
        ring_port_rst_n = 1'b0;
        #1;
        scan_mode = 1'b0;
        #(ring_period * 2.0);
        check(!shadow_valid && !copy_done && !ring_core_active, "reset state");
        release_resets();
        started = 1'b1;
        settle();
        check(ring_core_active, "core active seen by the ring");
        check(ring_frames_started != 16'd0, "status snapshots running");

        // no valid shadow yet and CONTROL clear: refused
        copy_expect('0, 1'b0, "copy with configuration invalid");
        check(!shadow_valid, "still no valid shadow");

        // plain copies
        for (int i = 0; i < 4; i++) begin
            write_config(1'b1, expected);
            copy_expect(expected, 1'b1, $sformatf("plain copy %0d", i));
        end
        settle();
        settle();
        check(ring_shadow_valid, "shadow valid reaches STATUS");

        // invalid configuration keeps the shadow
        kept = expected;
        write_config(1'b0, expected);
        copy_expect(kept, 1'b1, "invalid copy keeps the shadow");
        ring_write(8'h1a, 16'd1);
        copy_expect(expected, 1'b1, "copy after setting CONTROL");

        // copy requested during a ring reset is skipped at once
        ring_port_rst_n = 1'b0;
        wait_ring(2);
        kept = shadow();
        copy(done, start_time, done_time);
        check(done_time - start_time < 8 * core_period, "skip ends within a few core cycles");
        check(shadow() == kept && shadow_valid, "skip keeps the shadow");
        ring_port_rst_n = 1'b1;
        settle();
        copy_expect(kept, 1'b1, "copy of reset registers refused");

        // status frozen during a core reset, live flag follows
        core_port_rst_n = 1'b0;
        wait_ring(3);
        check(!ring_core_active, "core reset seen by the ring");
        frozen_frames = ring_frames_started;
        expect_frozen = 1'b1;
        wait_ring(20);
        expect_frozen = 1'b0;
        core_port_rst_n = 1'b1;
        settle();
        check(ring_core_active, "core release seen by the ring");
        check(!shadow_valid, "core reset clears shadow valid");
        settle();
        settle();
        check(!ring_shadow_valid, "shadow invalid reaches STATUS");

        // resets at each point of the handshake, after odd and even counts
        for (int parity = 0; parity < 2; parity++) begin
            for (int point = 0; point < 7; point++) begin
                reset_during_copy(1'b1, point, parity);
                reset_during_copy(1'b0, point, parity);
            end
        end

        // SHIFT0 written every ring cycle while the core copies
        write_config(1'b1, expected);
        fork
            begin
                forever begin
                    @(negedge ring_clk);
                    reg_write = 1'b1;
                    reg_address = 8'h00;
                    reg_write_data = 16'($urandom);
                end
            end
        join_none
        stream_ok = 0;
        for (int i = 0; i < 150; i++) begin
            copy(done, start_time, done_time);
            kept = shadow();
            if (shadow_valid && shift0_held_between(shift_table[15:0], start_time, done_time) &&
                shift_table[15:0] == staged_shift0 && kept[CONFIG_WIDTH-1:16] == expected[CONFIG_WIDTH-1:16]) begin
                stream_ok++;
            end else begin
                $display("stream copy %0d: shadow %04x staged %04x", i, shift_table[15:0], staged_shift0);
            end
            repeat ($urandom_range(0, 40)) begin
                @(negedge core_clk);
            end
        end
        disable fork;
        reg_write = 1'b0;
        check(stream_ok == 150, $sformatf("stream: %0d of 150 copies hold one written value", stream_ok));

        // a snapshot round trip is about 6 ring cycles and 8 core cycles
        gap_allowed = 6 + int'($ceil(8.0 * core_period / ring_period));
        check(snapshot_gap_limit <= gap_allowed, $sformatf("snapshots at most %0d ring cycles apart (%0d)", gap_allowed,
                                                           snapshot_gap_limit));
        $display("handshakes %0d, copies %0d, longest snapshot gap %0d ring cycles", handshakes, copies_done,
                 snapshot_gap_limit);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
