// Top of the LDPC window decoder macro.
module ldpcd
    import ldpcd_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // LLR input
    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic        llr_first,
    input  logic [23:0] llr_data,

    // decoded output
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic        dec_last,
    output logic [15:0] dec_data,

    // register ring
    input  logic        ring_in_valid,
    input  logic        ring_in_first,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_first,
    output logic [15:0] ring_out_data,

    // test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Chains are stitched by the flow.
    assign scan_out = '0;

    // RESETS
    logic core_reset_n;
    logic ring_reset_n;

    ldpcd_reset_synchronizer u_core_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_reset_n)
    );

    ldpcd_reset_synchronizer u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (ring_reset_n)
    );

    // RING DOMAIN
    logic         reg_write;
    logic [7:0]   reg_address;
    logic [15:0]  reg_write_data;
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

    ldpcd_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
        .in_valid       (ring_in_valid),
        .in_first       (ring_in_first),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_first      (ring_out_first),
        .out_data       (ring_out_data),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    ldpcd_ring_registers u_ring_registers (
        .clk               (ring_clk),
        .rst_n             (ring_reset_n),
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

    // CONFIGURATION CROSSING
    logic         copy_start;
    logic         copy_done;
    logic [383:0] shift_table;
    logic [9:0]   shadow_frame_length;
    logic [2:0]   shadow_iterations;
    logic         shadow_valid;
    logic [15:0]  frames_started;
    logic [15:0]  positions_decided;
    logic [7:0]   frames_cut;
    logic         window_busy;

    ldpcd_config_crossing u_config_crossing (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_reset_n),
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
        .frame_length           (shadow_frame_length),
        .iterations             (shadow_iterations),
        .shadow_valid           (shadow_valid),
        .frames_started         (frames_started),
        .positions_decided      (positions_decided),
        .frames_cut             (frames_cut),
        .window_busy            (window_busy)
    );

    // WINDOW SEQUENCER
    logic        frame_pending;
    logic [3:0]  buffered_positions;
    logic        frame_start;
    logic [9:0]  frame_length;
    logic        step_done;
    logic        decision_empty;
    logic        issue_valid;
    logic        issue_variable;
    logic [1:0]  issue_offset;
    logic [5:0]  issue_index;
    logic [2:0]  window_row;
    logic [2:0]  window_slot;
    logic [5:0]  position_present;
    logic [3:0]  fresh_rows;
    logic        last_iteration;
    logic        decide;
    logic        decide_last;

    ldpcd_window_sequencer u_sequencer (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .copy_start          (copy_start),
        .copy_done           (copy_done),
        .shadow_valid        (shadow_valid),
        .shadow_frame_length (shadow_frame_length),
        .shadow_iterations   (shadow_iterations),
        .frame_pending       (frame_pending),
        .buffered_positions  (buffered_positions),
        .frame_start         (frame_start),
        .frame_length        (frame_length),
        .step_done           (step_done),
        .decision_empty      (decision_empty),
        .issue_valid         (issue_valid),
        .issue_variable      (issue_variable),
        .issue_offset        (issue_offset),
        .issue_index         (issue_index),
        .window_row          (window_row),
        .window_slot         (window_slot),
        .position_present    (position_present),
        .fresh_rows          (fresh_rows),
        .last_iteration      (last_iteration),
        .decide              (decide),
        .decide_last         (decide_last),
        .frames_started      (frames_started),
        .positions_decided   (positions_decided),
        .window_busy         (window_busy)
    );

    // LLR LOADER
    logic [7:0]  zero_slots;
    logic        buffer_free;
    logic [1:0]  buffer_write;
    logic [7:0]  buffer_address;
    logic [63:0] buffer_data;
    logic [7:0]  buffer_mask;

    ldpcd_llr_loader u_loader (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .llr_valid          (llr_valid),
        .llr_ready          (llr_ready),
        .llr_first          (llr_first),
        .llr_data           (llr_data),
        .frame_pending      (frame_pending),
        .buffered_positions (buffered_positions),
        .zero_slots         (zero_slots),
        .frame_start        (frame_start),
        .frame_length       (frame_length),
        .step_done          (step_done),
        .buffer_free        (buffer_free),
        .buffer_write       (buffer_write),
        .buffer_address     (buffer_address),
        .buffer_data        (buffer_data),
        .buffer_mask        (buffer_mask),
        .frames_cut         (frames_cut)
    );

    // BANK ADDRESS GENERATOR
    logic [5:0]       bank_read_enable;
    logic [5:0][7:0]  bank_read_address;
    logic             llr_read_enable;
    logic [7:0]       llr_read_address;
    logic [5:0][1:0]  read_rotation;
    logic [2:0]       edge_valid;
    logic             llr_group;
    logic             lane_llr_valid;
    logic [5:0]       bank_write_enable;
    logic [5:0][7:0]  bank_write_address;
    logic [5:0][1:0]  write_rotation;
    logic             write_select_check;
    logic             decision_write;
    logic [5:0]       decision_group;
    logic             decision_last;

    ldpcd_bank_address u_bank_address (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .issue_valid        (issue_valid),
        .issue_variable     (issue_variable),
        .issue_offset       (issue_offset),
        .issue_index        (issue_index),
        .window_row         (window_row),
        .window_slot        (window_slot),
        .position_present   (position_present),
        .fresh_rows         (fresh_rows),
        .last_iteration     (last_iteration),
        .decide             (decide),
        .decide_last        (decide_last),
        .shift_table        (shift_table),
        .zero_slots         (zero_slots),
        .bank_read_enable   (bank_read_enable),
        .bank_read_address  (bank_read_address),
        .llr_read_enable    (llr_read_enable),
        .llr_read_address   (llr_read_address),
        .read_rotation      (read_rotation),
        .edge_valid         (edge_valid),
        .llr_group          (llr_group),
        .llr_valid          (lane_llr_valid),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .write_rotation     (write_rotation),
        .write_select_check (write_select_check),
        .decision_write     (decision_write),
        .decision_group     (decision_group),
        .decision_last      (decision_last)
    );

    // LLR BUFFERS
    // A variable phase read owns the port; the loader only writes in the other cycles.
    logic [1:0][63:0] llr_word;

    assign buffer_free = !llr_read_enable;

    ldpcd_llr_buffer u_llr_j0 (
        .clk        (core_clk),
        .enable     (llr_read_enable || buffer_write[0]),
        .write      (buffer_write[0]),
        .address    (llr_read_enable ? llr_read_address : buffer_address),
        .write_data (buffer_data),
        .byte_mask  (buffer_mask),
        .read_data  (llr_word[0])
    );

    ldpcd_llr_buffer u_llr_j1 (
        .clk        (core_clk),
        .enable     (llr_read_enable || buffer_write[1]),
        .write      (buffer_write[1]),
        .address    (llr_read_enable ? llr_read_address : buffer_address),
        .write_data (buffer_data),
        .byte_mask  (buffer_mask),
        .read_data  (llr_word[1])
    );

    // LANE WIRING
    logic [5:0][31:0]           bank_read_data;
    logic [5:0][31:0]           lane_read_data;
    logic [5:0][31:0]           check_word;
    logic [5:0][31:0]           variable_word;
    logic [5:0][31:0]           variable_bank_word;
    logic [5:0][31:0]           bank_write_data;
    logic [3:0][1:0][2:0][7:0]  check_message;
    logic [3:0][1:0][2:0][7:0]  check_result;
    logic [3:0][1:0][9:0]       half_sum;
    logic [3:0][1:0]            half_parity;
    logic [3:0][1:0][2:0][7:0]  variable_message;
    logic [3:0][1:0][2:0][7:0]  variable_result;
    logic [3:0][1:0][7:0]       lane_llr;
    logic [3:0]                 decision;

    // The word read at even groups stays on the buffer output for the odd group that follows.
    for (genvar m = 0; m < CHECK_LANES; m++) begin : g_lane
        for (genvar j = 0; j < 2; j++) begin : g_column
            assign lane_llr[m][j] = llr_word[j][32*llr_group + 8*m +: 8];
            for (genvar k = 0; k < 3; k++) begin : g_edge
                assign check_message[m][j][k] = bank_read_data[2*k+j][8*m +: 8];
                assign variable_message[m][j][k] = lane_read_data[2*k+j][8*m +: 8];
                assign check_word[2*k+j][8*m +: 8] = check_result[m][j][k];
                assign variable_word[2*k+j][8*m +: 8] = variable_result[m][j][k];
            end
        end
    end

    for (genvar n = 0; n < 6; n++) begin : g_write_data
        assign bank_write_data[n] = write_select_check ? check_word[n] : variable_bank_word[n];
    end

    // EDGE BANKS
    ldpcd_edge_bank u_bank_k0_j0 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[0]),
        .read_data     (bank_read_data[0]),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_data    (bank_write_data[0])
    );

    ldpcd_edge_bank u_bank_k0_j1 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[1]),
        .read_data     (bank_read_data[1]),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_data    (bank_write_data[1])
    );

    ldpcd_edge_bank u_bank_k1_j0 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[2]),
        .read_data     (bank_read_data[2]),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_data    (bank_write_data[2])
    );

    ldpcd_edge_bank u_bank_k1_j1 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[3]),
        .read_data     (bank_read_data[3]),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[3]),
        .write_data    (bank_write_data[3])
    );

    ldpcd_edge_bank u_bank_k2_j0 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[4]),
        .read_address  (bank_read_address[4]),
        .read_data     (bank_read_data[4]),
        .write_enable  (bank_write_enable[4]),
        .write_address (bank_write_address[4]),
        .write_data    (bank_write_data[4])
    );

    ldpcd_edge_bank u_bank_k2_j1 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[5]),
        .read_address  (bank_read_address[5]),
        .read_data     (bank_read_data[5]),
        .write_enable  (bank_write_enable[5]),
        .write_address (bank_write_address[5]),
        .write_data    (bank_write_data[5])
    );

    // LANE ROTATORS
    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k0_j0 (
        .data_in  (bank_read_data[0]),
        .rotation (read_rotation[0]),
        .data_out (lane_read_data[0])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k0_j1 (
        .data_in  (bank_read_data[1]),
        .rotation (read_rotation[1]),
        .data_out (lane_read_data[1])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k1_j0 (
        .data_in  (bank_read_data[2]),
        .rotation (read_rotation[2]),
        .data_out (lane_read_data[2])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k1_j1 (
        .data_in  (bank_read_data[3]),
        .rotation (read_rotation[3]),
        .data_out (lane_read_data[3])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k2_j0 (
        .data_in  (bank_read_data[4]),
        .rotation (read_rotation[4]),
        .data_out (lane_read_data[4])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b0)) u_read_rotator_k2_j1 (
        .data_in  (bank_read_data[5]),
        .rotation (read_rotation[5]),
        .data_out (lane_read_data[5])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k0_j0 (
        .data_in  (variable_word[0]),
        .rotation (write_rotation[0]),
        .data_out (variable_bank_word[0])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k0_j1 (
        .data_in  (variable_word[1]),
        .rotation (write_rotation[1]),
        .data_out (variable_bank_word[1])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k1_j0 (
        .data_in  (variable_word[2]),
        .rotation (write_rotation[2]),
        .data_out (variable_bank_word[2])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k1_j1 (
        .data_in  (variable_word[3]),
        .rotation (write_rotation[3]),
        .data_out (variable_bank_word[3])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k2_j0 (
        .data_in  (variable_word[4]),
        .rotation (write_rotation[4]),
        .data_out (variable_bank_word[4])
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1'b1)) u_write_rotator_k2_j1 (
        .data_in  (variable_word[5]),
        .rotation (write_rotation[5]),
        .data_out (variable_bank_word[5])
    );

    // CHECK HALVES
    ldpcd_check_half u_check_m0_j0 (
        .clk          (core_clk),
        .message      (check_message[0][0]),
        .present      (edge_valid),
        .half_sum     (half_sum[0][0]),
        .half_parity  (half_parity[0][0]),
        .other_sum    (half_sum[0][1]),
        .other_parity (half_parity[0][1]),
        .result       (check_result[0][0])
    );

    ldpcd_check_half u_check_m0_j1 (
        .clk          (core_clk),
        .message      (check_message[0][1]),
        .present      (edge_valid),
        .half_sum     (half_sum[0][1]),
        .half_parity  (half_parity[0][1]),
        .other_sum    (half_sum[0][0]),
        .other_parity (half_parity[0][0]),
        .result       (check_result[0][1])
    );

    ldpcd_check_half u_check_m1_j0 (
        .clk          (core_clk),
        .message      (check_message[1][0]),
        .present      (edge_valid),
        .half_sum     (half_sum[1][0]),
        .half_parity  (half_parity[1][0]),
        .other_sum    (half_sum[1][1]),
        .other_parity (half_parity[1][1]),
        .result       (check_result[1][0])
    );

    ldpcd_check_half u_check_m1_j1 (
        .clk          (core_clk),
        .message      (check_message[1][1]),
        .present      (edge_valid),
        .half_sum     (half_sum[1][1]),
        .half_parity  (half_parity[1][1]),
        .other_sum    (half_sum[1][0]),
        .other_parity (half_parity[1][0]),
        .result       (check_result[1][1])
    );

    ldpcd_check_half u_check_m2_j0 (
        .clk          (core_clk),
        .message      (check_message[2][0]),
        .present      (edge_valid),
        .half_sum     (half_sum[2][0]),
        .half_parity  (half_parity[2][0]),
        .other_sum    (half_sum[2][1]),
        .other_parity (half_parity[2][1]),
        .result       (check_result[2][0])
    );

    ldpcd_check_half u_check_m2_j1 (
        .clk          (core_clk),
        .message      (check_message[2][1]),
        .present      (edge_valid),
        .half_sum     (half_sum[2][1]),
        .half_parity  (half_parity[2][1]),
        .other_sum    (half_sum[2][0]),
        .other_parity (half_parity[2][0]),
        .result       (check_result[2][1])
    );

    ldpcd_check_half u_check_m3_j0 (
        .clk          (core_clk),
        .message      (check_message[3][0]),
        .present      (edge_valid),
        .half_sum     (half_sum[3][0]),
        .half_parity  (half_parity[3][0]),
        .other_sum    (half_sum[3][1]),
        .other_parity (half_parity[3][1]),
        .result       (check_result[3][0])
    );

    ldpcd_check_half u_check_m3_j1 (
        .clk          (core_clk),
        .message      (check_message[3][1]),
        .present      (edge_valid),
        .half_sum     (half_sum[3][1]),
        .half_parity  (half_parity[3][1]),
        .other_sum    (half_sum[3][0]),
        .other_parity (half_parity[3][0]),
        .result       (check_result[3][1])
    );

    // VARIABLE LANES
    ldpcd_variable_lane u_variable_m0_j0 (
        .clk           (core_clk),
        .message       (variable_message[0][0]),
        .message_valid (edge_valid),
        .llr           (lane_llr[0][0]),
        .llr_valid     (lane_llr_valid),
        .decision      (decision[0]),
        .result        (variable_result[0][0])
    );

    ldpcd_variable_lane u_variable_m0_j1 (
        .clk           (core_clk),
        .message       (variable_message[0][1]),
        .message_valid (edge_valid),
        .llr           (lane_llr[0][1]),
        .llr_valid     (lane_llr_valid),
        .decision      (),
        .result        (variable_result[0][1])
    );

    ldpcd_variable_lane u_variable_m1_j0 (
        .clk           (core_clk),
        .message       (variable_message[1][0]),
        .message_valid (edge_valid),
        .llr           (lane_llr[1][0]),
        .llr_valid     (lane_llr_valid),
        .decision      (decision[1]),
        .result        (variable_result[1][0])
    );

    ldpcd_variable_lane u_variable_m1_j1 (
        .clk           (core_clk),
        .message       (variable_message[1][1]),
        .message_valid (edge_valid),
        .llr           (lane_llr[1][1]),
        .llr_valid     (lane_llr_valid),
        .decision      (),
        .result        (variable_result[1][1])
    );

    ldpcd_variable_lane u_variable_m2_j0 (
        .clk           (core_clk),
        .message       (variable_message[2][0]),
        .message_valid (edge_valid),
        .llr           (lane_llr[2][0]),
        .llr_valid     (lane_llr_valid),
        .decision      (decision[2]),
        .result        (variable_result[2][0])
    );

    ldpcd_variable_lane u_variable_m2_j1 (
        .clk           (core_clk),
        .message       (variable_message[2][1]),
        .message_valid (edge_valid),
        .llr           (lane_llr[2][1]),
        .llr_valid     (lane_llr_valid),
        .decision      (),
        .result        (variable_result[2][1])
    );

    ldpcd_variable_lane u_variable_m3_j0 (
        .clk           (core_clk),
        .message       (variable_message[3][0]),
        .message_valid (edge_valid),
        .llr           (lane_llr[3][0]),
        .llr_valid     (lane_llr_valid),
        .decision      (decision[3]),
        .result        (variable_result[3][0])
    );

    ldpcd_variable_lane u_variable_m3_j1 (
        .clk           (core_clk),
        .message       (variable_message[3][1]),
        .message_valid (edge_valid),
        .llr           (lane_llr[3][1]),
        .llr_valid     (lane_llr_valid),
        .decision      (),
        .result        (variable_result[3][1])
    );

    // DECISION BUFFER
    ldpcd_decision_buffer u_decision (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .decision_write (decision_write),
        .decision_group (decision_group),
        .decision_last  (decision_last),
        .decision       (decision),
        .decision_empty (decision_empty),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data),
        .dec_last       (dec_last)
    );

    // DECIDED SLOT CHECK
    // Slot t mod 4 of the k = 1 and k = 2 banks and slot (t+1) mod 4 of the k = 2 banks hold the
    // last Q of the decided positions t-1 and t-2, which no phase of step t may overwrite.
    logic [1:0] decided_slot;
    logic [1:0] decided_next_slot;

    assign decided_slot = window_row[1:0];
    assign decided_next_slot = window_row[1:0] + 2'd1;

    assert property (@(posedge core_clk) disable iff (!core_reset_n)
        !(bank_write_enable[2] && bank_write_address[2][7:6] == decided_slot));
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
        !(bank_write_enable[3] && bank_write_address[3][7:6] == decided_slot));
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
        !(bank_write_enable[4] && (bank_write_address[4][7:6] == decided_slot || bank_write_address[4][7:6] == decided_next_slot)));
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
        !(bank_write_enable[5] && (bank_write_address[5][7:6] == decided_slot || bank_write_address[5][7:6] == decided_next_slot)));

endmodule
