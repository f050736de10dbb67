// Decision buffer for one position and the decision output port.
module ldpcd_decision_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // column 0 decisions (cycle 4)
    input  logic        decision_write,
    input  logic [5:0]  decision_group,
    input  logic        decision_last,
    input  logic [3:0]  decision,
    output logic        decision_empty,

    // output port
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [15:0] dec_data,
    output logic        dec_last
);

    logic       full;
    logic       last_position;
    logic [3:0] beat;
    logic       beat_taken;

    assign beat_taken = full && dec_ready;

    // FILL AND DRAIN CONTROL
    // dec_last is a register of its own, loaded with the next value of its equation
    // full && last_position && beat == 15, so the port is driven straight from a flop.
    logic       full_next;
    logic       last_position_next;
    logic [3:0] beat_next;
    logic       fill_done;

    assign fill_done = decision_write && decision_group == 6'd63;

    always_comb begin
        full_next = full;
        last_position_next = last_position;
        beat_next = beat;
        if (fill_done) begin
            full_next = 1'b1;
            last_position_next = decision_last;
        end else if (beat_taken && beat == 4'd15) begin
            full_next = 1'b0;
        end
        if (beat_taken) begin
            beat_next = beat + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
            last_position <= 1'b0;
            beat <= '0;
            dec_last <= 1'b0;
        end else begin
            full <= full_next;
            last_position <= last_position_next;
            beat <= beat_next;
            dec_last <= full_next && last_position_next && beat_next == 4'd15;
        end
    end

    // REGISTER BANK
    // Lane m shifts its decision in at bit 63, so after group 63 bit b of lane m is variable
    // b + 64m. Draining shifts the whole bank down by one beat.
    logic             bank_clock;
    logic [3:0][63:0] lanes;
    logic [3:0][63:0] lanes_filled;

    ldpcd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (decision_write || beat_taken),
        .test_enable (scan_en),
        .gated_clk   (bank_clock)
    );

    for (genvar m = 0; m < 4; m++) begin : g_lane
        assign lanes_filled[m] = {decision[m], lanes[m][63:1]};
    end

    always_ff @(posedge bank_clock) begin
        if (decision_write) begin
            lanes <= lanes_filled;
        end else begin
            lanes <= lanes >> 16;
        end
    end

    // OUTPUT PORT
    assign decision_empty = !full;
    assign dec_valid = full;
    assign dec_data = lanes[0][15:0];

endmodule
