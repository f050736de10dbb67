// LLR port loader into the two channel message buffers.
module ldpcd_llr_loader (
    input  logic        clk,
    input  logic        rst_n,

    // LLR port
    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic        llr_first,
    input  logic [23:0] llr_data,

    // window
    output logic        frame_pending,
    output logic [3:0]  buffered_positions,
    output logic [7:0]  zero_slots,
    input  logic        frame_start,
    input  logic [9:0]  frame_length,
    input  logic        step_done,

    // buffer writes
    input  logic        buffer_free,
    output logic [1:0]  buffer_write,
    output logic [7:0]  buffer_address,
    output logic [63:0] buffer_data,
    output logic [7:0]  buffer_mask,

    // status
    output logic [7:0]  frames_cut
);

    typedef enum logic [1:0] {
        IDLE,
        SEEK,
        LOAD,
        CUT
    } state_t;

    state_t     state;
    logic [9:0] position;      // position in frame being loaded
    logic [6:0] beat;          // next beat of that position
    logic [2:0] slot;          // its buffer slot, also the slot of the held beat
    logic       filled;        // the cut has zero-filled a position

    // PORT REGISTER AND SKID REGISTER
    // llr_ready is a register output. A beat that arrives while the port register is still
    // held goes into the skid register, and llr_ready falls in the next cycle, so the port
    // runs at full rate and takes at most two beats that the loader has not yet taken.
    // llr_ready is high exactly while the skid register is empty, except that it is reset
    // low: no beat is accepted while the core is in reset, and it rises at the first edge
    // after the reset, when the loader leaves IDLE.
    logic        ready_q;
    logic        port_valid;
    logic        port_first;
    logic [23:0] port_data;
    logic        port_taken;
    logic        skid_valid;
    logic        skid_first;
    logic [23:0] skid_data;
    logic        port_fire;    // a beat crosses the port in this cycle
    logic        port_free;    // the port register is empty at the next edge unless refilled
    logic        port_load;
    logic        skid_load;
    logic        skid_next;

    assign llr_ready = ready_q;
    assign port_fire = llr_valid && ready_q;
    assign port_free = !port_valid || port_taken;
    assign port_load = port_free && (skid_valid || port_fire);
    assign skid_load = port_fire && !port_free;
    assign skid_next = !port_free && (skid_valid || port_fire);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid <= skid_valid || port_fire;
            end
            skid_valid <= skid_next;
            ready_q <= !skid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (port_load) begin
            port_first <= skid_valid ? skid_first : llr_first;
            port_data <= skid_valid ? skid_data : llr_data;
        end
        if (skid_load) begin
            skid_first <= llr_first;
            skid_data <= llr_data;
        end
    end

    // BEAT HOLDING REGISTER
    logic        hold_valid;
    logic        hold_second;
    logic        hold_last;
    logic [23:0] hold_data;
    logic        hold_column;
    logic [1:0]  hold_lane;
    logic [3:0]  hold_word;

    logic write_fire;
    logic release_hold;
    logic position_complete;
    logic hold_open;

    assign write_fire = hold_valid && buffer_free;
    assign release_hold = write_fire && hold_second;
    assign position_complete = release_hold && hold_last;
    assign hold_open = !hold_valid || (release_hold && !hold_last);

    // ACCEPTANCE RULES
    logic slot_open;
    logic position_allowed;
    logic frame_complete;
    logic load_ready;
    logic seek_ready;
    logic zero_fill;
    logic take_first;
    logic take_beat;

    assign slot_open = !buffered_positions[3];
    assign position_allowed = (position[9:2] == 8'd0) || !frame_pending;
    assign frame_complete = !frame_pending && position == frame_length && beat == 7'd0;
    assign load_ready = hold_open && slot_open && position_allowed && !frame_complete && !port_first;
    assign seek_ready = !port_first || (hold_open && slot_open);
    assign zero_fill = (state == CUT) && !hold_valid && slot_open && position_allowed && !frame_complete;

    always_comb begin
        case (state)
            SEEK: port_taken = port_valid && seek_ready;
            LOAD: port_taken = port_valid && load_ready;
            default: port_taken = 1'b0;
        endcase
    end

    assign take_first = (state == SEEK) && port_valid && port_first && seek_ready;
    assign take_beat = take_first || ((state == LOAD) && port_valid && load_ready);

    // STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            frame_pending <= 1'b0;
            position <= '0;
            beat <= '0;
            slot <= '0;
            filled <= 1'b0;
            frames_cut <= '0;
        end else begin
            case (state)
                IDLE: begin
                    state <= SEEK;
                end

                SEEK: begin
                    if (take_first) begin
                        state <= LOAD;
                        frame_pending <= 1'b1;
                        position <= '0;
                    end
                end

                LOAD: begin
                    if (frame_complete) begin
                        state <= SEEK;
                    end else if (port_valid && port_first) begin
                        state <= CUT;
                    end
                end

                // The held first beat waits while the rest of the frame is zero-filled.
                CUT: begin
                    if (!hold_valid && frame_complete) begin
                        state <= SEEK;
                        filled <= 1'b0;
                        if (filled) begin
                            frames_cut <= frames_cut + 8'd1;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (frame_start) begin
                frame_pending <= 1'b0;
            end

            if (take_beat) begin
                beat <= beat + 7'd1;
            end

            if (position_complete) begin
                position <= position + 10'd1;
                slot <= slot + 3'd1;
            end

            if (zero_fill) begin
                position <= position + 10'd1;
                slot <= slot + 3'd1;
                beat <= '0;
                filled <= 1'b1;
            end
        end
    end

    // SLOT ACCOUNTING
    logic position_added;

    assign position_added = position_complete || zero_fill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffered_positions <= '0;
            zero_slots <= '0;
        end else begin
            if (position_added && !step_done) begin
                buffered_positions <= buffered_positions + 4'd1;
            end else if (!position_added && step_done) begin
                buffered_positions <= buffered_positions - 4'd1;
            end
            if (position_complete) begin
                zero_slots[slot] <= 1'b0;
            end
            if (zero_fill) begin
                zero_slots[slot] <= 1'b1;
            end
        end
    end

    // HOLDING REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_second <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            if (take_beat) begin
                hold_valid <= 1'b1;
                hold_second <= 1'b0;
                hold_last <= (beat == 7'd127);
            end else if (release_hold) begin
                hold_valid <= 1'b0;
                hold_second <= 1'b0;
            end else if (write_fire) begin
                hold_second <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_beat) begin
            hold_data <= port_data;
            hold_column <= beat[6];
            hold_lane <= beat[5:4];
            hold_word <= beat[3:0];
        end
    end

    // BUFFER WRITE
    logic [1:0][5:0] pair;
    logic [1:0][7:0] message;

    assign pair[0] = hold_second ? hold_data[17:12] : hold_data[5:0];
    assign pair[1] = hold_second ? hold_data[23:18] : hold_data[11:6];

    // Magnitude 2|x| fits seven bits for every six-bit x, including -32.
    for (genvar g = 0; g < 2; g++) begin : g_convert
        logic [5:0] magnitude;

        assign magnitude = pair[g][5] ? (~pair[g] + 6'd1) : pair[g];
        assign message[g] = {pair[g][5], magnitude, 1'b0};
    end

    assign buffer_write[0] = write_fire && !hold_column;
    assign buffer_write[1] = write_fire && hold_column;
    assign buffer_address = {slot, hold_word, hold_second};
    assign buffer_data = {{4{message[1]}}, {4{message[0]}}};
    assign buffer_mask = {2{4'b0001 << hold_lane}};

endmodule
