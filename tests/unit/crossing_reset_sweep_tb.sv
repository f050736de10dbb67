// Testbench sweeping short reset pulses across the status snapshot and configuration copy handshakes.
`timescale 1ns / 1ps

module crossing_reset_sweep_tb;

    localparam int CONFIG_WIDTH = 397;
    localparam int STATUS_WIDTH = 42;
    localparam int HISTORY_DEPTH = 16;
    localparam int WRITTEN_DEPTH = 64;
    localparam realtime ROUTE_SPREAD = 7.0;
    localparam realtime COPY_TIMEOUT = 1000.0;
    localparam realtime RECOVERY_TIMEOUT = 4000.0;

    // CLOCKS AND RESETS
    realtime core_period = 7.142;
    realtime ring_period = 40.0;
    realtime core_phase = 0.0;
    realtime ring_phase = 0.0;
    realtime step = 1.0;
    bit      ring_sweeps = 1'b0;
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
        if ($value$plusargs("step_ps=%d", value)) begin
            step = value / 1000.0;
        end
        if ($value$plusargs("ring_sweeps=%d", value)) begin
            ring_sweeps = value != 0;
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

    realtime core_edge_time = 0.0;
    realtime ring_edge_time = 0.0;

    always @(posedge core_clk) begin
        core_edge_time = $realtime;
    end

    always @(posedge ring_clk) begin
        ring_edge_time = $realtime;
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
    logic         copy_start;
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

    // MONITOR FINDINGS
    // Counted per handshake, since a core pulse placed across a copy can
    // also catch a status snapshot in flight.
    bit    started = 1'b0;   // set once both sides have left the first reset
    int    status_findings = 0;
    int    copy_findings = 0;
    int    mixed_reads = 0;
    string first_finding = "";

    function automatic void finding(input bit copy_side, input bit mixed, input string what);
        if (status_findings + copy_findings == 0) begin
            first_finding = what;
        end
        if (copy_side) begin
            copy_findings++;
        end else begin
            status_findings++;
        end
        if (mixed) begin
            mixed_reads++;
        end
    endfunction

    function automatic void clear_findings();
        status_findings = 0;
        copy_findings = 0;
        mixed_reads = 0;
        first_finding = "";
    endfunction

    // CROSSING ROUTE MODEL
    // The monitors take each bit at the capture edge less its own routing
    // delay, spread over most of the one core period bound, so that data
    // changing just before the edge is read partly old and partly new as the
    // netlist would read it.
    function automatic realtime route_delay(input int index);
        return ROUTE_SPREAD * real'((index * 37) % 64) / 63.0;
    endfunction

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

    function automatic bit status_consistent(input logic [STATUS_WIDTH-1:0] status);
        logic [15:0] count;
        count = status[15:0];
        return status[31:16] == ~count && status[39:32] == (count[7:0] ^ 8'ha5) && status[41] == (count[0] ^ count[3]);
    endfunction

    // COPY REQUESTER
    // Asks like the window sequencer with a frame pending: one copy_start
    // cycle per request, and again after each copy_done while the shadow is
    // invalid, so the core asks at once after its own reset.
    typedef enum logic [1:0] {
        REQUESTER_IDLE,
        REQUESTER_ASK,
        REQUESTER_WAIT,
        REQUESTER_CHECK
    } requester_state_t;

    requester_state_t requester;
    bit               copy_wanted = 1'b0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            requester <= REQUESTER_IDLE;
        end else begin
            case (requester)
                REQUESTER_IDLE: begin
                    if (copy_wanted || !shadow_valid) begin
                        requester <= REQUESTER_ASK;
                    end
                end
                REQUESTER_ASK: begin
                    requester <= REQUESTER_WAIT;
                end
                REQUESTER_WAIT: begin
                    if (copy_done) begin
                        requester <= REQUESTER_CHECK;
                    end
                end
                default: begin
                    if (shadow_valid) begin
                        requester <= REQUESTER_IDLE;
                    end else begin
                        requester <= REQUESTER_ASK;
                    end
                end
            endcase
        end
    end

    assign copy_start = (requester == REQUESTER_ASK);

    int copies_done = 0;

    always @(posedge core_clk) begin
        if (copy_done) begin
            copies_done++;
        end
    end

    // RING WRITE STREAM
    // SHIFT0 is inverted at every ring cycle, so a staging reloaded during a
    // copy always differs in those 16 bits. CONTROL is set again every eighth
    // cycle to bring the configuration back after a ring reset.
    bit stream_on = 1'b0;
    int stream_cycle = 0;

    always @(negedge ring_clk) begin
        if (stream_on) begin
            reg_write = 1'b1;
            if (stream_cycle % 8 == 7) begin
                reg_address = 8'h1a;
                reg_write_data = 16'd1;
            end else begin
                reg_address = 8'h00;
                reg_write_data = ~ring_shift_table[15:0];
            end
            stream_cycle++;
        end
    end

    // WRITTEN CONFIGURATIONS
    logic [CONFIG_WIDTH-1:0] written [$];

    always @(ring_shift_table or ring_frame_length or ring_iterations) begin
        written.push_back({ring_iterations, ring_frame_length, ring_shift_table});
        if (written.size() > WRITTEN_DEPTH) begin
            void'(written.pop_front());
        end
    end

    function automatic bit was_written(input logic [CONFIG_WIDTH-1:0] value);
        foreach (written[i]) begin
            if (written[i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // STATUS STAGING HISTORY
    realtime                 status_times [$];
    logic [STATUS_WIDTH-1:0] status_values [$];

    always @(u_crossing.status_staging) begin
        status_times.push_back($realtime);
        status_values.push_back(u_crossing.status_staging);
        if (status_times.size() > HISTORY_DEPTH) begin
            void'(status_times.pop_front());
            void'(status_values.pop_front());
        end
    end

    // value held just before the moment
    function automatic logic [STATUS_WIDTH-1:0] status_at(input realtime moment);
        logic [STATUS_WIDTH-1:0] value;
        value = '0;
        foreach (status_times[i]) begin
            if (status_times[i] < moment) begin
                value = status_values[i];
            end
        end
        return value;
    endfunction

    function automatic realtime status_changed(input realtime moment);
        realtime changed;
        changed = -1.0e9;
        foreach (status_times[i]) begin
            if (status_times[i] <= moment) begin
                changed = status_times[i];
            end
        end
        return changed;
    endfunction

    // SNAPSHOT MONITOR
    // A snapshot edge must come two ring periods after the staging last
    // changed. The check waits 1 ps after the edge to see a staging change at
    // the same instant.
    int      snapshots = 0;
    realtime snapshot_time = 0.0;

    always @(posedge u_crossing.snapshot_clk) begin
        snapshot_time = $realtime;
        #0.001;
        if (started) begin
            check_snapshot(snapshot_time);
        end
    end

    task automatic check_snapshot(input realtime edge_time);
        logic [STATUS_WIDTH-1:0] taken;
        logic [STATUS_WIDTH-1:0] value;
        logic [STATUS_WIDTH-1:0] earlier;
        realtime                 age;

        snapshots++;
        age = edge_time - status_changed(edge_time);
        if (age < 2.0 * ring_period - 0.001) begin
            finding(1'b0, 1'b0, $sformatf("status staging changed %0.3f ns before the snapshot edge at %0.3f ns", age,
                                          edge_time));
        end

        for (int b = 0; b < STATUS_WIDTH; b++) begin
            value = status_at(edge_time - route_delay(b));
            taken[b] = value[b];
        end
        if (!status_consistent(taken)) begin
            earlier = status_at(edge_time - ROUTE_SPREAD);
            finding(1'b0, 1'b1, $sformatf("snapshot at %0.3f ns mixes core cycles %04x and %04x: %04x %04x %02x %b",
                                          edge_time, earlier[15:0], u_crossing.status_staging[15:0], taken[15:0],
                                          taken[31:16], taken[39:32], taken[41]));
        end
    endtask

    always @(negedge ring_clk) begin
        if (started && (ring_frames_started != 16'd0 || ring_positions_decided != 16'd0 || ring_frames_cut != 8'd0 ||
                        ring_window_busy)) begin
            if (!status_consistent({ring_window_busy, ring_shadow_valid, ring_frames_cut, ring_positions_decided,
                                    ring_frames_started})) begin
                finding(1'b0, 1'b1, $sformatf("snapshot registers mix core cycles at %0.3f ns: %04x %04x %02x %b",
                                              $realtime, ring_frames_started, ring_positions_decided, ring_frames_cut,
                                              ring_window_busy));
            end
        end
    end

    // CONFIGURATION STAGING HISTORY
    realtime                 staging_times [$];
    logic [CONFIG_WIDTH-1:0] staging_values [$];
    realtime                 launch_times [$];

    always @(u_crossing.config_staging) begin
        staging_times.push_back($realtime);
        staging_values.push_back(u_crossing.config_staging);
        if (staging_times.size() > HISTORY_DEPTH) begin
            void'(staging_times.pop_front());
            void'(staging_values.pop_front());
        end
    end

    always @(posedge u_crossing.config_staging_clk) begin
        launch_times.push_back($realtime);
        if (launch_times.size() > HISTORY_DEPTH) begin
            void'(launch_times.pop_front());
        end
    end

    function automatic logic [CONFIG_WIDTH-1:0] staging_at(input realtime moment);
        logic [CONFIG_WIDTH-1:0] value;
        value = '0;
        foreach (staging_times[i]) begin
            if (staging_times[i] < moment) begin
                value = staging_values[i];
            end
        end
        return value;
    endfunction

    function automatic realtime launched(input realtime moment);
        realtime edge_time;
        edge_time = -1.0e9;
        foreach (launch_times[i]) begin
            if (launch_times[i] <= moment) begin
                edge_time = launch_times[i];
            end
        end
        return edge_time;
    endfunction

    // SHADOW MONITOR
    // copy_accept samples staged_valid and the shadow samples the staging,
    // both at least two core periods after the ring edge that launched them.
    int      shadow_loads = 0;
    realtime shadow_time = 0.0;
    realtime accept_time = 0.0;

    always @(posedge u_crossing.shadow_clk) begin
        shadow_time = $realtime;
        #0.001;
        if (started) begin
            check_shadow(shadow_time);
        end
    end

    always @(posedge u_crossing.copy_accept) begin
        accept_time = $realtime;
        #0.001;
        if (started) begin
            check_launch_age(accept_time, "copy_accept");
        end
    end

    task automatic check_launch_age(input realtime edge_time, input string what);
        realtime age;
        age = edge_time - launched(edge_time);
        if (age < 2.0 * core_period - 0.001) begin
            finding(1'b1, 1'b0, $sformatf("configuration staging launched %0.3f ns before the %0s edge at %0.3f ns", age,
                                          what, edge_time));
        end
    endtask

    task automatic check_shadow(input realtime edge_time);
        logic [CONFIG_WIDTH-1:0] taken;
        logic [CONFIG_WIDTH-1:0] value;

        shadow_loads++;
        check_launch_age(edge_time, "shadow");
        for (int b = 0; b < CONFIG_WIDTH; b++) begin
            value = staging_at(edge_time - route_delay(b));
            taken[b] = value[b];
        end
        if (!was_written(taken)) begin
            finding(1'b1, 1'b1, $sformatf("shadow loaded at %0.3f ns is no written configuration: SHIFT0 %04x, staging %04x",
                                          edge_time, taken[15:0], u_crossing.config_staging[15:0]));
        end
    endtask

    // DRIVERS
    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        @(negedge ring_clk);
        reg_write = 1'b1;
        reg_address = address;
        reg_write_data = data;
        @(negedge ring_clk);
        reg_write = 1'b0;
    endtask

    task automatic write_config();
        for (int n = 0; n < 24; n++) begin
            ring_write(8'(n), 16'($urandom));
        end
        ring_write(8'h18, 16'($urandom_range(4, 1023)));
        ring_write(8'h19, 16'($urandom_range(1, 4)));
        ring_write(8'h1a, 16'd1);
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

    // Returns the core edge that samples copy_start.
    task automatic launch_copy(output realtime launch_time);
        realtime start_time;
        start_time = $realtime;
        @(negedge core_clk);
        copy_wanted = 1'b1;
        while (requester != REQUESTER_ASK && $realtime - start_time < COPY_TIMEOUT) begin
            @(negedge core_clk);
        end
        copy_wanted = 1'b0;
        @(posedge core_clk);
        launch_time = $realtime;
    endtask

    task automatic copy(output bit done, output realtime duration);
        int      done_before;
        realtime launch_time;
        done_before = copies_done;
        launch_copy(launch_time);
        while (copies_done == done_before && $realtime - launch_time < COPY_TIMEOUT) begin
            @(negedge core_clk);
        end
        done = copies_done != done_before;
        duration = $realtime - launch_time;
    endtask

    task automatic wait_snapshot(output bit seen);
        int      snapshots_before;
        realtime start_time;
        snapshots_before = snapshots;
        start_time = $realtime;
        while (snapshots == snapshots_before && $realtime - start_time < RECOVERY_TIMEOUT) begin
            @(snapshots or posedge ring_clk);
        end
        seen = snapshots != snapshots_before;
    endtask

    // Both domains running again, two snapshots taken after that, the
    // requester idle with a valid shadow, and one more copy to its end.
    task automatic recover(output bit recovered);
        realtime start_time;
        int      snapshots_running;
        bit      resumed;
        bit      done;
        realtime duration;

        start_time = $realtime;
        snapshots_running = -1;
        resumed = 1'b0;
        while (!resumed && $realtime - start_time < RECOVERY_TIMEOUT) begin
            @(negedge ring_clk);
            if (snapshots_running < 0 && core_rst_n && ring_rst_n && ring_core_active) begin
                snapshots_running = snapshots;
            end
            resumed = snapshots_running >= 0 && snapshots >= snapshots_running + 2 && requester == REQUESTER_IDLE &&
                      shadow_valid;
        end
        recovered = resumed;
        if (resumed) begin
            copy(done, duration);
            recovered = done;
        end
    endtask

    // Both resets held for several ring periods bring a stalled or out-of-step handshake back to its start.
    task automatic restart();
        core_port_rst_n = 1'b0;
        ring_port_rst_n = 1'b0;
        #(ring_period * 3.0);
        core_port_rst_n = 1'b1;
        ring_port_rst_n = 1'b1;
        settle();
        settle();
    endtask

    // SPAN OF ONE HANDSHAKE
    // Status: the longest gap between snapshots. Copy: launch to copy_done,
    // plus three ring periods in which the acknowledge falls and is seen.
    task automatic measure_spans(output realtime status_span, output realtime copy_span);
        realtime last_time;
        realtime duration;
        bit      seen;
        bit      done;

        status_span = 0.0;
        wait_snapshot(seen);
        last_time = snapshot_time;
        repeat (10) begin
            wait_snapshot(seen);
            if (snapshot_time - last_time > status_span) begin
                status_span = snapshot_time - last_time;
            end
            last_time = snapshot_time;
        end

        copy_span = 0.0;
        repeat (8) begin
            copy(done, duration);
            check(done, "copy before the sweeps");
            if (duration > copy_span) begin
                copy_span = duration;
            end
        end
        copy_span += 3.0 * ring_period;
    endtask

    // SWEEP
    // One pulse for every width and offset after a reference point of the
    // handshake: the core edge that samples copy_start for the copy, a
    // snapshot edge for the status.
    int pulse_widths [7] = '{1, 2, 5, 10, 20, 35, 45};

    task automatic sweep(input bit copy_side, input bit ring_side, input realtime span);
        string   name;
        string   where;
        int      tried;
        int      torn;
        int      status_torn;
        int      copy_torn;
        int      mixed;
        int      stalled;
        realtime reference;
        realtime offset;
        realtime pulse_start;
        realtime width;
        bit      seen;
        bit      recovered;
        bit      restart_needed;

        name = {copy_side ? "configuration copy" : "status snapshot", ring_side ? ", ring pulses" : ", core pulses"};
        tried = 0;
        torn = 0;
        status_torn = 0;
        copy_torn = 0;
        mixed = 0;
        stalled = 0;
        clear_findings();
        foreach (pulse_widths[w]) begin
            width = real'(pulse_widths[w]);
            for (int n = 0; n * step <= span; n++) begin
                offset = n * step;
                if (copy_side) begin
                    launch_copy(reference);
                end else begin
                    wait_snapshot(seen);
                    reference = snapshot_time;
                end
                if (reference + offset > $realtime) begin
                    #(reference + offset - $realtime);
                end

                pulse_start = $realtime;
                where = $sformatf("%0s: %0.0f ns pulse at %0.3f ns, %0.0f ns after the %0s, %0.3f ns after a core edge, %0.3f ns after a ring edge",
                                  name, width, pulse_start, offset, copy_side ? "copy launch" : "snapshot edge",
                                  pulse_start - core_edge_time, pulse_start - ring_edge_time);
                if (ring_side) begin
                    ring_port_rst_n = 1'b0;
                    #(width);
                    ring_port_rst_n = 1'b1;
                end else begin
                    core_port_rst_n = 1'b0;
                    #(width);
                    core_port_rst_n = 1'b1;
                end
                recover(recovered);

                tried++;
                check(status_findings + copy_findings == 0, {where, ": ", first_finding});
                check(recovered, {where, ": handshakes did not resume"});
                torn += (status_findings + copy_findings != 0);
                status_torn += (status_findings != 0);
                copy_torn += (copy_findings != 0);
                mixed += (mixed_reads != 0);
                stalled += !recovered;

                // A torn handshake can stay out of step until the next
                // reset, so each pulse after it would be blamed as well.
                restart_needed = !recovered || status_findings + copy_findings != 0;
                clear_findings();
                if (restart_needed) begin
                    restart();
                end
            end
        end
        $display("%0s: %0d pulses over %0.0f ns, %0d torn (status %0d, copy %0d, %0d with a mixed read), %0d stalled", name,
                 tried, span, torn, status_torn, copy_torn, mixed, stalled);
    endtask

    // TESTS
    realtime status_span;
    realtime copy_span;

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
        core_port_rst_n = 1'b1;
        ring_port_rst_n = 1'b1;
        settle();
        write_config();
        stream_on = 1'b1;
        settle();
        settle();
        started = 1'b1;
        check(ring_core_active && shadow_valid && requester == REQUESTER_IDLE, "both sides running with a valid shadow");

        measure_spans(status_span, copy_span);
        $display("core %0.3f ns, ring %0.3f ns, phases %0.3f and %0.3f ns, step %0.3f ns", core_period, ring_period,
                 core_phase, ring_phase, step);
        check(status_findings + copy_findings == 0, {"before the sweeps: ", first_finding});

        sweep(1'b0, 1'b0, status_span);
        sweep(1'b1, 1'b0, copy_span);
        if (ring_sweeps) begin
            sweep(1'b0, 1'b1, status_span);
            sweep(1'b1, 1'b1, copy_span);
        end

        $display("%0d snapshots, %0d shadow loads, %0d copies", snapshots, shadow_loads, copies_done);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
