// Testbench for ldpcd_edge_bank with the kit's functional SRAM model.
module tb_ldpcd_edge_bank;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    ldpcd_edge_bank u_bank (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // STIMULUS RECORD
    logic        presented_read[CYCLES];
    logic [7:0]  presented_read_address[CYCLES];
    logic        presented_write[CYCLES];
    logic [7:0]  presented_write_address[CYCLES];
    logic [31:0] presented_write_data[CYCLES];
    logic [31:0] captured[CYCLES];

    logic [31:0] memory[256];
    logic        written[256];

    int passed = 0;
    int failed = 0;

    task automatic check(input string what, input int cycle, input logic [31:0] got, input logic [31:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s in cycle %0d: got %h expected %h", what, cycle, got, expected);
            end
        end
    endtask

    // Cycles 0 .. 255 fill the bank, later cycles mix reads and writes on
    // few addresses, so that reads closely follow writes of the same word.
    task automatic choose_inputs(input int cycle);
        logic [7:0] span;
        if (cycle < 256) begin
            read_enable = 1'b0;
            read_address = 8'($urandom);
            write_enable = 1'b1;
            write_address = 8'(cycle);
            write_data = $urandom;
            return;
        end
        span = (cycle < 8000) ? 8'd7 : 8'd255;
        read_enable = $urandom_range(9) < 7;
        read_address = 8'($urandom) & span;
        write_enable = 1'($urandom_range(1));
        write_address = 8'($urandom) & span;
        write_data = $urandom;
        if (cycle % 97 == 0) begin
            write_data = '1;
        end
        if (cycle % 89 == 0) begin
            write_data = '0;
        end
        // A read and a write of one word must not meet at the macro.
        if (read_enable && write_enable && read_address == write_address) begin
            write_address = write_address + 8'd1;
        end
    endtask

    initial begin
        int last_read;
        last_read = -1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);

            // the edge that ends cycle - 1: the macro acts on what was presented in cycle - 2
            if (cycle >= 2) begin
                if (presented_read[cycle-2]) begin
                    captured[cycle-2] = memory[presented_read_address[cycle-2]];
                end
                if (presented_write[cycle-2]) begin
                    memory[presented_write_address[cycle-2]] = presented_write_data[cycle-2];
                    written[presented_write_address[cycle-2]] = 1'b1;
                end
            end

            #1;
            choose_inputs(cycle);
            presented_read[cycle] = read_enable;
            presented_read_address[cycle] = read_address;
            presented_write[cycle] = write_enable;
            presented_write_address[cycle] = write_address;
            presented_write_data[cycle] = write_data;

            @(negedge clk);

            // macro pins carry what was presented one cycle earlier
            if (cycle >= 1) begin
                check("A_MEN", cycle, 32'(u_bank.u_macro.A_MEN), 32'(presented_read[cycle-1]));
                check("A_REN", cycle, 32'(u_bank.u_macro.A_REN), 32'(presented_read[cycle-1]));
                check("B_MEN", cycle, 32'(u_bank.u_macro.B_MEN), 32'(presented_write[cycle-1]));
                check("B_WEN", cycle, 32'(u_bank.u_macro.B_WEN), 32'(presented_write[cycle-1]));
                check("A_ADDR", cycle, 32'(u_bank.u_macro.A_ADDR), 32'(presented_read_address[cycle-1]));
                check("B_ADDR", cycle, 32'(u_bank.u_macro.B_ADDR), 32'(presented_write_address[cycle-1]));
                check("B_DIN", cycle, u_bank.u_macro.B_DIN, presented_write_data[cycle-1]);
            end

            // read data of a read presented in cycle c is valid from cycle c + 3 and held
            if (cycle >= 3 && presented_read[cycle-3]) begin
                last_read = cycle - 3;
            end
            if (last_read >= 0 && written[presented_read_address[last_read]]) begin
                check("read_data", cycle, read_data, captured[last_read]);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "edge bank test failed");
        end
        $finish;
    end

endmodule
