// Bank, LLR buffer and lane control derived from the issue stream.
module ldpcd_bank_address (
    input  logic                 clk,
    input  logic                 rst_n,

    // issue stream (cycle -4)
    input  logic                 issue_valid,
    input  logic                 issue_variable,
    input  logic [1:0]           issue_offset,
    input  logic [5:0]           issue_index,

    // window context
    input  logic [2:0]           window_row,
    input  logic [2:0]           window_slot,
    input  logic [5:0]           position_present,
    input  logic [3:0]           fresh_rows,
    input  logic                 last_iteration,
    input  logic                 decide,
    input  logic                 decide_last,
    input  logic [383:0]         shift_table,
    input  logic [7:0]           zero_slots,

    // bank reads (cycle -1), bank n = 2k + j
    output logic [5:0]           bank_read_enable,
    output logic [5:0][7:0]      bank_read_address,

    // LLR buffer reads (cycle -1)
    output logic                 llr_read_enable,
    output logic [7:0]           llr_read_address,

    // lane control (cycle 2)
    output logic [5:0][1:0]      read_rotation,
    output logic [2:0]           edge_valid,
    output logic                 llr_group,
    output logic                 llr_valid,

    // bank writes (cycle 4 variable, cycle 5 check)
    output logic [5:0]           bank_write_enable,
    output logic [5:0][7:0]      bank_write_address,
    output logic [5:0][1:0]      write_rotation,
    output logic                 write_select_check,

    // decisions (cycle 4)
    output logic                 decision_write,
    output logic [5:0]           decision_group,
    output logic                 decision_last
);

    // ISSUE REGISTER (CYCLE -3)
    // The check row of each position is kept one-hot, so the table mux behind it is a plain AND-OR.
    logic       p_valid;
    logic       p_variable;
    logic [1:0] p_offset;
    logic [5:0] p_index;
    logic [1:0] p_row_slot;
    logic [2:0] p_llr_slot;
    logic [7:0] p_row_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
            p_variable <= 1'b0;
        end else begin
            p_valid <= issue_valid;
            p_variable <= issue_variable;
        end
    end

    always_ff @(posedge clk) begin
        p_offset <= issue_offset;
        p_index <= issue_index;
        p_row_slot <= window_row[1:0] + issue_offset;
        p_llr_slot <= window_slot + 3'(issue_offset);
        p_row_select <= 8'd1 << (window_row + 3'(issue_offset));
    end

    // SHIFT ENTRY SELECTION (CYCLE -3)
    logic [7:0][2:0][1:0][7:0] shift_entries;
    logic [2:0][1:0][7:0]      issue_shift;

    assign shift_entries = shift_table;

    for (genvar k = 0; k < 3; k++) begin : g_entry_row
        logic [7:0] row_select;

        assign row_select = 8'({p_row_select, p_row_select} >> (8 - k));

        for (genvar j = 0; j < 2; j++) begin : g_entry_column
            for (genvar b = 0; b < 8; b++) begin : g_entry_bit
                logic [7:0] row_bits;

                for (genvar q = 0; q < 8; q++) begin : g_row
                    assign row_bits[q] = shift_entries[q][k][j][b];
                end

                assign issue_shift[k][j][b] = |(row_bits & row_select);
            end
        end
    end

    // EDGE FLAGS (CYCLE -3)
    logic       position_here;
    logic [2:0] check_present;
    logic [2:0] row_inside;
    logic [2:0] row_counts;
    logic [2:0] issue_mask;
    logic [2:0] issue_read;
    logic [2:0] issue_write;

    assign position_here = position_present[3'(p_offset) + 3'd2];

    for (genvar k = 0; k < 3; k++) begin : g_flags
        logic [2:0] row_offset;

        assign row_offset = 3'(p_offset) + 3'(k);
        assign check_present[k] = position_present[3'(p_offset) + 3'd2 - 3'(k)];
        assign row_inside[k] = (row_offset <= 3'd3);
        assign row_counts[k] = row_inside[k] && !fresh_rows[row_offset[1:0]];
        assign issue_mask[k] = p_variable ? row_counts[k] : check_present[k];
        assign issue_read[k] = p_valid && issue_mask[k] && (!p_variable || position_here);
        assign issue_write[k] = p_valid && (p_variable
                                            ? (position_here && row_inside[k])
                                            : (check_present[k] && p_offset >= 2'(k) && !fresh_rows[p_offset]));
    end

    // STAGE A (CYCLE -2)
    logic                 a_valid;
    logic                 a_variable;
    logic [2:0]           a_read;
    logic [2:0]           a_write;
    logic                 a_llr_read;
    logic                 a_decide;
    logic [5:0]           a_index;
    logic [1:0]           a_row_slot;
    logic [2:0]           a_llr_slot;
    logic [2:0]           a_mask;
    logic                 a_llr_valid;
    logic [2:0][1:0][7:0] a_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_variable <= 1'b0;
            a_read <= '0;
            a_write <= '0;
            a_llr_read <= 1'b0;
            a_decide <= 1'b0;
        end else begin
            a_valid <= p_valid;
            a_variable <= p_variable;
            a_read <= issue_read;
            a_write <= issue_write;
            a_llr_read <= p_valid && p_variable && position_here && !p_index[0];
            a_decide <= p_valid && p_variable && last_iteration && decide && (p_offset == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        a_index <= p_index;
        a_row_slot <= p_row_slot;
        a_llr_slot <= p_llr_slot;
        a_mask <= issue_mask;
        a_llr_valid <= position_here && !zero_slots[p_llr_slot];
    end

    // Entries load only on variable issues, so they still hold the last position for the write side.
    always_ff @(posedge clk) begin
        if (p_valid && p_variable) begin
            a_shift <= issue_shift;
        end
    end

    // READ ADDRESSES (CYCLE -2)
    logic [2:0][1:0][7:0] variable_address;
    logic [2:0][1:0][1:0] variable_rotation;

    for (genvar k = 0; k < 3; k++) begin : g_read_row
        for (genvar j = 0; j < 2; j++) begin : g_read_column
            logic [6:0] difference;

            assign difference = {1'b0, a_index} - {1'b0, a_shift[k][j][5:0]};
            assign variable_address[k][j] = {a_row_slot + 2'(k), difference[5:0]};
            assign variable_rotation[k][j] = a_shift[k][j][7:6] + 2'(difference[6]);
        end
    end

    // STAGE B (CYCLE -1)
    logic                 b_valid;
    logic                 b_variable;
    logic [2:0]           b_write;
    logic                 b_decide;
    logic [5:0]           b_index;
    logic [1:0]           b_row_slot;
    logic [2:0]           b_mask;
    logic                 b_llr_valid;
    logic [5:0][1:0]      b_rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_variable <= 1'b0;
            b_write <= '0;
            b_decide <= 1'b0;
            bank_read_enable <= '0;
            llr_read_enable <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_variable <= a_variable;
            b_write <= a_write;
            b_decide <= a_decide;
            bank_read_enable <= {{2{a_read[2]}}, {2{a_read[1]}}, {2{a_read[0]}}};
            llr_read_enable <= a_llr_read;
        end
    end

    logic [5:0][7:0] read_address_next;
    logic [5:0][1:0] read_rotation_next;

    for (genvar k = 0; k < 3; k++) begin : g_read_bank_row
        for (genvar j = 0; j < 2; j++) begin : g_read_bank_column
            assign read_address_next[2*k+j] = a_variable ? variable_address[k][j] : {a_row_slot, a_index};
            assign read_rotation_next[2*k+j] = variable_rotation[k][j];
        end
    end

    always_ff @(posedge clk) begin
        b_index <= a_index;
        b_row_slot <= a_row_slot;
        b_mask <= a_mask;
        b_llr_valid <= a_llr_valid;
        b_rotation <= read_rotation_next;
        bank_read_address <= read_address_next;
        llr_read_address <= {a_llr_slot, a_index[5:1]};
    end

    // STAGES C TO E (CYCLES 0 TO 2)
    logic            c_valid;
    logic            c_variable;
    logic [2:0]      c_write;
    logic            c_decide;
    logic [5:0]      c_index;
    logic [1:0]      c_row_slot;
    logic [2:0]      c_mask;
    logic            c_llr_valid;
    logic [5:0][1:0] c_rotation;

    logic            d_valid;
    logic            d_variable;
    logic [2:0]      d_write;
    logic            d_decide;
    logic [5:0]      d_index;
    logic [1:0]      d_row_slot;
    logic [2:0]      d_mask;
    logic            d_llr_valid;
    logic [5:0][1:0] d_rotation;

    logic            e_valid;
    logic            e_variable;
    logic [2:0]      e_write;
    logic            e_decide;
    logic [5:0]      e_index;
    logic [1:0]      e_row_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_variable <= 1'b0;
            c_write <= '0;
            c_decide <= 1'b0;
            d_valid <= 1'b0;
            d_variable <= 1'b0;
            d_write <= '0;
            d_decide <= 1'b0;
            e_valid <= 1'b0;
            e_variable <= 1'b0;
            e_write <= '0;
            e_decide <= 1'b0;
        end else begin
            c_valid <= b_valid;
            c_variable <= b_variable;
            c_write <= b_write;
            c_decide <= b_decide;
            d_valid <= c_valid;
            d_variable <= c_variable;
            d_write <= c_write;
            d_decide <= c_decide;
            e_valid <= d_valid;
            e_variable <= d_variable;
            e_write <= d_write;
            e_decide <= d_decide;
        end
    end

    always_ff @(posedge clk) begin
        c_index <= b_index;
        c_row_slot <= b_row_slot;
        c_mask <= b_mask;
        c_llr_valid <= b_llr_valid;
        c_rotation <= b_rotation;
        d_index <= c_index;
        d_row_slot <= c_row_slot;
        d_mask <= c_mask;
        d_llr_valid <= c_llr_valid;
        d_rotation <= c_rotation;
        e_index <= d_index;
        e_row_slot <= d_row_slot;
        edge_valid <= d_mask;
        llr_valid <= d_llr_valid;
        llr_group <= d_index[0];
        read_rotation <= d_rotation;
    end

    // WRITE SIDE SHIFT ENTRIES
    // Stage A runs four items ahead of stage E, so at group 0 of a position it already holds that
    // position's entries and keeps them for the whole position.
    logic [2:0][1:0][7:0] write_shift;

    always_ff @(posedge clk) begin
        if (e_valid && e_variable && e_index == 6'd0) begin
            write_shift <= a_shift;
        end
    end

    // STAGES F AND G (CYCLES 3 AND 4)
    logic       f_valid;
    logic       f_variable;
    logic [2:0] f_write;
    logic       f_decide;
    logic [5:0] f_index;
    logic [1:0] f_row_slot;

    logic       g_valid;
    logic       g_variable;
    logic [2:0] g_write;
    logic [5:0] g_index;
    logic [1:0] g_row_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
            f_variable <= 1'b0;
            f_write <= '0;
            f_decide <= 1'b0;
            g_valid <= 1'b0;
            g_variable <= 1'b0;
            g_write <= '0;
            decision_write <= 1'b0;
        end else begin
            f_valid <= e_valid;
            f_variable <= e_variable;
            f_write <= e_write;
            f_decide <= e_decide;
            g_valid <= f_valid;
            g_variable <= f_variable;
            g_write <= f_write;
            decision_write <= f_decide;
        end
    end

    always_ff @(posedge clk) begin
        f_index <= e_index;
        f_row_slot <= e_row_slot;
        g_index <= f_index;
        g_row_slot <= f_row_slot;
        decision_group <= f_index;
    end

    // The context holds still until the step ends, well after the last decision write.
    assign decision_last = decide_last;

    // WRITE ADDRESSES (CYCLE 3 VARIABLE, CYCLE 4 CHECK)
    logic [2:0][1:0][7:0] variable_write_address;
    logic [2:0][1:0][1:0] variable_write_rotation;

    for (genvar k = 0; k < 3; k++) begin : g_write_row
        for (genvar j = 0; j < 2; j++) begin : g_write_column
            logic [6:0] difference;

            assign difference = {1'b0, f_index} - {1'b0, write_shift[k][j][5:0]};
            assign variable_write_address[k][j] = {f_row_slot + 2'(k), difference[5:0]};
            assign variable_write_rotation[k][j] = write_shift[k][j][7:6] + 2'(difference[6]);
        end
    end

    // The check and variable write windows never overlap, since a phase drains before the next one reads.
    logic            variable_write_now;
    logic            check_write_now;
    logic [2:0]      write_row_enable;
    logic [5:0][7:0] write_address_next;
    logic [5:0][1:0] write_rotation_next;

    assign variable_write_now = f_valid && f_variable;
    assign check_write_now = g_valid && !g_variable;
    assign write_row_enable = ({3{variable_write_now}} & f_write) | ({3{check_write_now}} & g_write);

    for (genvar k = 0; k < 3; k++) begin : g_write_bank_row
        for (genvar j = 0; j < 2; j++) begin : g_write_bank_column
            assign write_address_next[2*k+j] = variable_write_now ? variable_write_address[k][j] : {g_row_slot, g_index};
            assign write_rotation_next[2*k+j] = variable_write_rotation[k][j];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= '0;
            write_select_check <= 1'b0;
        end else begin
            bank_write_enable <= {{2{write_row_enable[2]}}, {2{write_row_enable[1]}}, {2{write_row_enable[0]}}};
            if (variable_write_now) begin
                write_select_check <= 1'b0;
            end else if (check_write_now) begin
                write_select_check <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        bank_write_address <= write_address_next;
        write_rotation <= write_rotation_next;
    end

endmodule
