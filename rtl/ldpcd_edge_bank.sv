// Edge message bank: one two-port SRAM, read on port A and written on port B.
module ldpcd_edge_bank (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data
);

    // PIN REGISTERS
    logic        read_enable_q;
    logic [7:0]  read_address_q;
    logic        write_enable_q;
    logic [7:0]  write_address_q;
    logic [31:0] write_data_q;
    logic [31:0] macro_data;

    // Kept apart in synthesis: wrappers fed by the same signals would otherwise share one
    // register, which then drives macros in different rows (design review, finding R9).
    (* keep *)
    always_ff @(posedge clk) begin
        read_enable_q <= read_enable;
        read_address_q <= read_address;
        write_enable_q <= write_enable;
        write_address_q <= write_address;
        write_data_q <= write_data;
    end

    // The macro holds DOUT between reads, so the output register loads every cycle.
    (* keep *)
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

    // The macro has no collision logic, so a read and a write of one address must never meet.
    assert property (@(posedge clk) !(read_enable_q && write_enable_q && read_address_q == write_address_q));

    // MACRO
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable_q),
        .A_WEN       (1'b0),
        .A_REN       (read_enable_q),
        .A_ADDR      (read_address_q),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable_q),
        .B_WEN       (write_enable_q),
        .B_REN       (1'b0),
        .B_ADDR      (write_address_q),
        .B_DIN       (write_data_q),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
