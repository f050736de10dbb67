// Configuration copy into the core and status snapshots into the ring, across the two clock domains.
module ldpcd_config_crossing (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic [383:0] ring_shift_table,
    input  logic [9:0]   ring_frame_length,
    input  logic [2:0]   ring_iterations,
    input  logic         ring_config_valid,
    output logic [15:0]  ring_frames_started,
    output logic [15:0]  ring_positions_decided,
    output logic [7:0]   ring_frames_cut,
    output logic         ring_shadow_valid,
    output logic         ring_window_busy,
    output logic         ring_core_active,
    input  logic         copy_start,
    output logic         copy_done,
    output logic [383:0] shift_table,
    output logic [9:0]   frame_length,
    output logic [2:0]   iterations,
    output logic         shadow_valid,
    input  logic [15:0]  frames_started,
    input  logic [15:0]  positions_decided,
    input  logic [7:0]   frames_cut,
    input  logic         window_busy
);

    localparam int CONFIG_WIDTH = 384 + 10 + 3;
    localparam int STATUS_WIDTH = 16 + 16 + 8 + 1 + 1;

    // HANDSHAKE SIGNALS
    logic copy_request;
    logic copy_acknowledge;
    logic status_request;
    logic status_acknowledge;

    // RESET STATE OF EACH DOMAIN
    // A domain starts running only after the other domain has seen it
    // stopped and has cleared its own half of both handshakes, so a reset of
    // any length is seen on both sides before either half acts again.
    logic ring_running;        // ring domain, 1 once the core side is clear
    logic core_running;        // core domain, 1 once the ring side is clear
    logic ring_running_seen;   // core domain
    logic core_running_seen;   // ring domain
    logic ring_clear;          // ring domain: core not seen running, ring half clear
    logic core_clear;          // core domain: ring not seen running, core half clear
    logic ring_clear_seen;     // core domain
    logic core_clear_seen;     // ring domain

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_running <= 1'b0;
            ring_clear <= 1'b0;
        end else begin
            ring_running <= ring_running | core_clear_seen;
            ring_clear <= !core_running_seen & !copy_acknowledge & !status_request;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_running <= 1'b0;
            core_clear <= 1'b0;
        end else begin
            core_running <= core_running | ring_clear_seen;
            core_clear <= !ring_running_seen & !copy_request & !status_acknowledge;
        end
    end

    ldpcd_synchronizer u_ring_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_running),
        .q     (ring_running_seen)
    );

    ldpcd_synchronizer u_core_running_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_running),
        .q     (core_running_seen)
    );

    ldpcd_synchronizer u_ring_clear_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_clear),
        .q     (ring_clear_seen)
    );

    ldpcd_synchronizer u_core_clear_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_clear),
        .q     (core_clear_seen)
    );

    assign ring_core_active = core_running_seen;

    // CONFIGURATION COPY, CORE REQUEST
    logic copy_wanted;            // copy asked for and not yet ended
    logic copy_acknowledge_seen;
    logic copy_asking;
    logic copy_capture;
    logic copy_skip;
    logic copy_accept;            // staged copy is valid, shadow loads this cycle
    logic copy_closing;
    logic staged_valid;

    assign copy_asking = copy_wanted | copy_start;
    assign copy_capture = copy_request & copy_acknowledge_seen & ring_running_seen;
    assign copy_skip = copy_asking & !ring_running_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_wanted <= 1'b0;
            copy_request <= 1'b0;
            copy_accept <= 1'b0;
            copy_closing <= 1'b0;
            copy_done <= 1'b0;
            shadow_valid <= 1'b0;
        end else begin
            copy_wanted <= copy_asking & ring_running_seen & !copy_capture;
            copy_request <= core_running & ring_running_seen & !copy_capture &
                            (copy_request | (copy_asking & !copy_acknowledge_seen));
            copy_accept <= copy_capture & staged_valid;
            copy_closing <= copy_capture;
            copy_done <= copy_closing | copy_skip;
            shadow_valid <= shadow_valid | copy_accept;
        end
    end

    // CONFIGURATION COPY, RING STAGING
    logic                    copy_request_seen;
    logic                    copy_load;
    logic                    config_staging_clk;
    logic [CONFIG_WIDTH-1:0] config_staging;

    ldpcd_synchronizer u_copy_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (copy_request),
        .q     (copy_request_seen)
    );

    assign copy_load = ring_running & copy_request_seen & core_running_seen & !copy_acknowledge;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            copy_acknowledge <= 1'b0;
        end else begin
            copy_acknowledge <= ring_running & copy_request_seen & core_running_seen;
        end
    end

    // A ring reset while the acknowledge is high can glitch copy_load. The
    // glitch can reach the staging only at the next ring edge, and the core
    // loads its shadow within five core cycles (36 ns) of the acknowledge.
    ldpcd_clock_gate u_config_staging_gate (
        .clk         (ring_clk),
        .enable      (copy_load),
        .test_enable (scan_en),
        .gated_clk   (config_staging_clk)
    );

    always_ff @(posedge config_staging_clk) begin
        config_staging <= {ring_iterations, ring_frame_length, ring_shift_table};
        staged_valid <= ring_config_valid;
    end

    // CONFIGURATION COPY, CORE SHADOW
    logic                    shadow_clk;
    logic [CONFIG_WIDTH-1:0] shadow;

    ldpcd_synchronizer u_copy_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (copy_acknowledge),
        .q     (copy_acknowledge_seen)
    );

    ldpcd_clock_gate u_shadow_gate (
        .clk         (core_clk),
        .enable      (copy_accept),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow <= config_staging;
    end

    assign shift_table = shadow[383:0];
    assign frame_length = shadow[393:384];
    assign iterations = shadow[396:394];

    // STATUS SNAPSHOT, RING REQUEST
    logic status_acknowledge_seen;
    logic status_capture;

    assign status_capture = status_request & status_acknowledge_seen & core_running_seen;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_request <= 1'b0;
        end else begin
            status_request <= ring_running & core_running_seen & !status_capture &
                              (status_request | !status_acknowledge_seen);
        end
    end

    // STATUS SNAPSHOT, CORE STAGING
    logic                    status_request_seen;
    logic                    status_load;
    logic                    status_staging_clk;
    logic [STATUS_WIDTH-1:0] status_staging;

    ldpcd_synchronizer u_status_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // Enable the staging from one flop. A core reset clears request and
    // acknowledge at slightly different times, and a glitch on their
    // combination could corrupt a staging that the ring is about to capture.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_load <= 1'b0;
            status_acknowledge <= 1'b0;
        end else begin
            status_load <= core_running & status_request_seen & ring_running_seen & !status_acknowledge & !status_load;
            status_acknowledge <= core_running & status_request_seen & ring_running_seen &
                                  (status_acknowledge | status_load);
        end
    end

    ldpcd_clock_gate u_status_staging_gate (
        .clk         (core_clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_staging_clk)
    );

    always_ff @(posedge status_staging_clk) begin
        status_staging <= {window_busy, shadow_valid, frames_cut, positions_decided, frames_started};
    end

    // STATUS SNAPSHOT, RING REGISTERS
    logic snapshot_clk;

    ldpcd_synchronizer u_status_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    ldpcd_clock_gate u_snapshot_gate (
        .clk         (ring_clk),
        .enable      (status_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_frames_started <= 16'd0;
            ring_positions_decided <= 16'd0;
            ring_frames_cut <= 8'd0;
            ring_shadow_valid <= 1'b0;
            ring_window_busy <= 1'b0;
        end else begin
            ring_frames_started <= status_staging[15:0];
            ring_positions_decided <= status_staging[31:16];
            ring_frames_cut <= status_staging[39:32];
            ring_shadow_valid <= status_staging[40];
            ring_window_busy <= status_staging[41];
        end
    end

endmodule
