// Window schedule of frames, steps, iterations and phases.
module ldpcd_window_sequencer
    import ldpcd_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // configuration copy
    output logic        copy_start,
    input  logic        copy_done,
    input  logic        shadow_valid,
    input  logic [9:0]  shadow_frame_length,
    input  logic [2:0]  shadow_iterations,

    // loader
    input  logic        frame_pending,
    input  logic [3:0]  buffered_positions,
    output logic        frame_start,
    output logic [9:0]  frame_length,
    output logic        step_done,

    // decision buffer
    input  logic        decision_empty,

    // issue stream
    output logic        issue_valid,
    output logic        issue_variable,
    output logic [1:0]  issue_offset,
    output logic [5:0]  issue_index,

    // window context
    output logic [2:0]  window_row,        // t mod 8
    output logic [2:0]  window_slot,       // LLR slot of position t
    output logic [5:0]  position_present,  // bit d+2 for position t+d
    output logic [3:0]  fresh_rows,
    output logic        last_iteration,
    output logic        decide,
    output logic        decide_last,

    // status
    output logic [15:0] frames_started,
    output logic [15:0] positions_decided,
    output logic        window_busy
);

    typedef enum logic [2:0] {
        IDLE,
        COPY_REQUEST,
        COPY_WAIT,
        COPY_CHECK,
        STEP_START,
        PHASE,
        DECISION_WAIT,
        STEP_END
    } state_t;

    state_t      state;
    logic [8:0]  phase_cycle;
    logic        variable_phase;
    logic [1:0]  iteration;
    logic [1:0]  final_iteration;   // N - 1
    logic [1:0]  decided_behind;    // min(t, 2)
    logic [9:0]  remaining;         // L - t

    // CONFIGURATION CLAMP
    logic [9:0] clamped_length;
    logic [1:0] clamped_final_iteration;

    assign clamped_length = (shadow_frame_length < 10'd4) ? 10'd4 : shadow_frame_length;
    assign clamped_final_iteration = (shadow_iterations == 3'd0 || shadow_iterations > 3'd4) ? 2'd3 : 2'(shadow_iterations - 3'd1);

    // STEP AND PHASE CONDITIONS
    logic near_end;
    logic positions_loaded;
    logic phase_end;
    logic decision_hold;

    assign near_end = (remaining[9:2] == 8'd0);
    assign positions_loaded = (buffered_positions[3:2] != 2'd0) || (near_end && buffered_positions[1:0] >= remaining[1:0]);
    assign phase_end = (phase_cycle == 9'(PHASE_CYCLES - 1));
    assign decision_hold = last_iteration && decide && !decision_empty;

    // STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            phase_cycle <= '0;
            variable_phase <= 1'b0;
            iteration <= '0;
            final_iteration <= '0;
            decided_behind <= '0;
            remaining <= '0;
            frame_length <= '0;
            window_row <= '0;
            window_slot <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_pending) begin
                        state <= COPY_REQUEST;
                    end
                end

                COPY_REQUEST: begin
                    state <= COPY_WAIT;
                end

                COPY_WAIT: begin
                    if (copy_done) begin
                        state <= COPY_CHECK;
                    end
                end

                // Without a valid shadow the copy is asked for again until software sets one.
                COPY_CHECK: begin
                    if (shadow_valid) begin
                        state <= STEP_START;
                        frame_length <= clamped_length;
                        final_iteration <= clamped_final_iteration;
                        decided_behind <= '0;
                        window_row <= '0;
                        remaining <= clamped_length;
                        iteration <= '0;
                    end else begin
                        state <= COPY_REQUEST;
                    end
                end

                STEP_START: begin
                    if (positions_loaded) begin
                        state <= PHASE;
                        phase_cycle <= '0;
                        variable_phase <= 1'b0;
                    end
                end

                PHASE: begin
                    phase_cycle <= phase_cycle + 9'd1;
                    if (phase_end) begin
                        phase_cycle <= '0;
                        if (!variable_phase) begin
                            variable_phase <= 1'b1;
                            if (decision_hold) begin
                                state <= DECISION_WAIT;
                            end
                        end else if (last_iteration) begin
                            state <= STEP_END;
                        end else begin
                            variable_phase <= 1'b0;
                            iteration <= iteration + 2'd1;
                        end
                    end
                end

                // The pipeline is drained here, so the phase starts cleanly once the buffer empties.
                DECISION_WAIT: begin
                    if (decision_empty) begin
                        state <= PHASE;
                    end
                end

                STEP_END: begin
                    window_row <= window_row + 3'd1;
                    if (decided_behind != 2'd2) begin
                        decided_behind <= decided_behind + 2'd1;
                    end
                    remaining <= remaining - 10'd1;
                    window_slot <= window_slot + 3'd1;
                    iteration <= '0;
                    if (remaining == 10'd1) begin
                        state <= IDLE;
                    end else begin
                        state <= STEP_START;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // STATUS COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_started <= '0;
            positions_decided <= '0;
        end else begin
            if (frame_start) begin
                frames_started <= frames_started + 16'd1;
            end
            if (step_done) begin
                positions_decided <= positions_decided + 16'd1;
            end
        end
    end

    // HANDSHAKES
    assign copy_start = (state == COPY_REQUEST);
    assign frame_start = (state == COPY_CHECK) && shadow_valid;
    assign step_done = (state == STEP_END);
    assign window_busy = (state == STEP_START) || (state == PHASE) || (state == DECISION_WAIT) || (state == STEP_END);

    // ISSUE STREAM
    assign issue_valid = (state == PHASE) && (phase_cycle < 9'(ISSUE_CYCLES));
    assign issue_variable = variable_phase;
    assign issue_offset = phase_cycle[7:6];
    assign issue_index = phase_cycle[5:0];

    // WINDOW CONTEXT
    assign position_present[0] = (decided_behind == 2'd2);
    assign position_present[1] = (decided_behind != 2'd0);
    assign position_present[2] = 1'b1;
    assign position_present[3] = (remaining >= 10'd2);
    assign position_present[4] = (remaining >= 10'd3);
    assign position_present[5] = (remaining >= 10'd4);
    assign fresh_rows = (iteration != 2'd0) ? 4'b0000 : ((decided_behind == 2'd0) ? 4'b1111 : 4'b1000);
    assign last_iteration = (iteration == final_iteration);
    assign decide = (remaining >= 10'd3);
    assign decide_last = (remaining == 10'd3);

endmodule
