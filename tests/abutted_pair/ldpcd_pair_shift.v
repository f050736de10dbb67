// Two abutted ldpcd instances in shift, the ring and every scan chain running west to east.
module ldpcd_pair_shift (
    input         core_clk,
    input         core_rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input         scan_mode,

    // RING INTO THE WEST INSTANCE
    input         ring_in_valid,
    input         ring_in_first,
    input  [15:0] ring_in_data,

    // RING OUT OF THE EAST INSTANCE
    output        ring_out_valid,
    output        ring_out_first,
    output [15:0] ring_out_data,

    // WEST INSTANCE
    input         west_llr_valid,
    output        west_llr_ready,
    input         west_llr_first,
    input  [23:0] west_llr_data,
    output        west_dec_valid,
    input         west_dec_ready,
    output        west_dec_last,
    output [15:0] west_dec_data,
    input  [8:0]  west_scan_in,

    // EAST INSTANCE
    input         east_llr_valid,
    output        east_llr_ready,
    input         east_llr_first,
    input  [23:0] east_llr_data,
    output        east_dec_valid,
    input         east_dec_ready,
    output        east_dec_last,
    output [15:0] east_dec_data,
    output [8:0]  east_scan_out
);

    wire        link_valid;
    wire        link_first;
    wire [15:0] link_data;
    wire [8:0]  scan_link;

    ldpcd u_west (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .llr_valid      (west_llr_valid),
        .llr_ready      (west_llr_ready),
        .llr_first      (west_llr_first),
        .llr_data       (west_llr_data),
        .dec_valid      (west_dec_valid),
        .dec_ready      (west_dec_ready),
        .dec_last       (west_dec_last),
        .dec_data       (west_dec_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (link_valid),
        .ring_out_first (link_first),
        .ring_out_data  (link_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (west_scan_in),
        .scan_out       (scan_link)
    );

    ldpcd u_east (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .llr_valid      (east_llr_valid),
        .llr_ready      (east_llr_ready),
        .llr_first      (east_llr_first),
        .llr_data       (east_llr_data),
        .dec_valid      (east_dec_valid),
        .dec_ready      (east_dec_ready),
        .dec_last       (east_dec_last),
        .dec_data       (east_dec_data),
        .ring_in_valid  (link_valid),
        .ring_in_first  (link_first),
        .ring_in_data   (link_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_link),
        .scan_out       (east_scan_out)
    );

endmodule
