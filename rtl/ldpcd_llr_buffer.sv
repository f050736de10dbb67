// Channel message buffer for one column: a single-port SRAM with byte-masked writes.
module ldpcd_llr_buffer (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [7:0]  byte_mask,
    output logic [63:0] read_data
);

    // PIN REGISTERS
    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [7:0]  address_q;
    logic [63:0] write_data_q;
    logic [7:0]  byte_mask_q;
    logic [63:0] bit_mask;
    logic [63:0] macro_data;

    // Kept apart in synthesis: wrappers fed by the same signals would otherwise share one
    // register, which then drives macros in different rows (design review, finding R9).
    (* keep *)
    always_ff @(posedge clk) begin
        enable_q <= enable;
        write_q <= enable & write;
        read_q <= enable & ~write;
        address_q <= address;
        write_data_q <= write_data;
        byte_mask_q <= byte_mask;
    end

    // Each mask register drives the eight bit-mask pins of its byte directly.
    for (genvar n = 0; n < 8; n++) begin : g_mask
        assign bit_mask[8*n+7:8*n] = {8{byte_mask_q[n]}};
    end

    (* keep *)
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

    // MACRO
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (address_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
