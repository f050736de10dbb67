// Constants shared by the decoder units.
package ldpcd_pkg;

    localparam int CHECK_LANES = 4;
    localparam int PHASE_CYCLES = 262;
    localparam int ISSUE_CYCLES = 256;

    // Default shift table, entry 6q + 2k + j in bits 8e+7 .. 8e, rows listed from q = 7 down
    localparam logic [383:0] DEFAULT_SHIFT_TABLE = {
        8'd114, 8'd12,  8'd245, 8'd215, 8'd132, 8'd203,  // q = 7
        8'd251, 8'd217, 8'd59,  8'd255, 8'd204, 8'd46,   // q = 6
        8'd216, 8'd236, 8'd186, 8'd188, 8'd12,  8'd158,  // q = 5
        8'd72,  8'd234, 8'd147, 8'd149, 8'd45,  8'd174,  // q = 4
        8'd39,  8'd192, 8'd182, 8'd178, 8'd128, 8'd203,  // q = 3
        8'd107, 8'd160, 8'd251, 8'd5,   8'd230, 8'd50,   // q = 2
        8'd147, 8'd56,  8'd41,  8'd1,   8'd122, 8'd225,  // q = 1
        8'd251, 8'd215, 8'd114, 8'd52,  8'd163, 8'd60    // q = 0
    };

endpackage
