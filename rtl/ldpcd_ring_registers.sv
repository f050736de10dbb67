// Ring register map with the configuration registers and the status read mux.
module ldpcd_ring_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         reg_write,
    input  logic [7:0]   reg_address,
    input  logic [15:0]  reg_write_data,
    output logic [15:0]  reg_read_data,
    output logic [383:0] shift_table,
    output logic [9:0]   frame_length,
    output logic [2:0]   iterations,
    output logic         config_valid,
    input  logic [15:0]  frames_started,
    input  logic [15:0]  positions_decided,
    input  logic [7:0]   frames_cut,
    input  logic         shadow_valid,
    input  logic         window_busy,
    input  logic         core_active
);

    localparam int SHIFT_REGISTERS = 24;
    localparam logic [7:0] LENGTH_ADDRESS = 8'h18;
    localparam logic [7:0] ITERATIONS_ADDRESS = 8'h19;
    localparam logic [7:0] CONTROL_ADDRESS = 8'h1A;
    localparam logic [7:0] FRAMES_ADDRESS = 8'h1B;
    localparam logic [7:0] POSITIONS_ADDRESS = 8'h1C;
    localparam logic [7:0] STATUS_ADDRESS = 8'h1D;

    logic [15:0] shift_word [SHIFT_REGISTERS];

    // SHIFT TABLE
    for (genvar n = 0; n < SHIFT_REGISTERS; n++) begin : g_shift
        logic        write_enable;
        logic        gated_clk;
        logic [15:0] value;

        assign write_enable = reg_write & (reg_address == 8'(n));

        ldpcd_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= ldpcd_pkg::DEFAULT_SHIFT_TABLE[16*n +: 16];
            end else begin
                value <= reg_write_data;
            end
        end

        assign shift_word[n] = value;
        assign shift_table[16*n +: 16] = value;
    end

    // LENGTH
    logic length_enable;
    logic length_clk;

    assign length_enable = reg_write & (reg_address == LENGTH_ADDRESS);

    ldpcd_clock_gate u_length_gate (
        .clk         (clk),
        .enable      (length_enable),
        .test_enable (scan_en),
        .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_length <= 10'd16;
        end else begin
            frame_length <= reg_write_data[9:0];
        end
    end

    // ITERATIONS
    logic iterations_enable;
    logic iterations_clk;

    assign iterations_enable = reg_write & (reg_address == ITERATIONS_ADDRESS);

    ldpcd_clock_gate u_iterations_gate (
        .clk         (clk),
        .enable      (iterations_enable),
        .test_enable (scan_en),
        .gated_clk   (iterations_clk)
    );

    always_ff @(posedge iterations_clk or negedge rst_n) begin
        if (!rst_n) begin
            iterations <= 3'd4;
        end else begin
            iterations <= reg_write_data[2:0];
        end
    end

    // CONTROL
    logic control_enable;
    logic control_clk;

    assign control_enable = reg_write & (reg_address == CONTROL_ADDRESS);

    ldpcd_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_valid <= 1'b0;
        end else begin
            config_valid <= reg_write_data[0];
        end
    end

    // READ MUX
    always_comb begin
        reg_read_data = 16'd0;
        if (reg_address < 8'(SHIFT_REGISTERS)) begin
            reg_read_data = shift_word[reg_address[4:0]];
        end else begin
            case (reg_address)
                LENGTH_ADDRESS: reg_read_data[9:0] = frame_length;
                ITERATIONS_ADDRESS: reg_read_data[2:0] = iterations;
                CONTROL_ADDRESS: reg_read_data[0] = config_valid;
                FRAMES_ADDRESS: reg_read_data = frames_started;
                POSITIONS_ADDRESS: reg_read_data = positions_decided;
                STATUS_ADDRESS: reg_read_data = {frames_cut, 5'd0, window_busy, shadow_valid, core_active};
                default: reg_read_data = 16'd0;
            endcase
        end
    end

endmodule
