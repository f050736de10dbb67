// Reset synchronizer with asynchronous assertion and release after two clock edges.
module ldpcd_reset_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // tester drives reset directly in scan mode
    assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
