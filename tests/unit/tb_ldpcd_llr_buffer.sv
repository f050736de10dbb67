// Testbench for ldpcd_llr_buffer with the kit's functional SRAM model.
module tb_ldpcd_llr_buffer;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [7:0]  byte_mask;
    logic [63:0] read_data;

    ldpcd_llr_buffer u_buffer (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .byte_mask  (byte_mask),
        .read_data  (read_data)
    );

    // STIMULUS RECORD
    logic        presented_enable[CYCLES];
    logic        presented_write[CYCLES];
    logic [7:0]  presented_address[CYCLES];
    logic [63:0] presented_data[CYCLES];
    logic [7:0]  presented_mask[CYCLES];
    logic [63:0] captured[CYCLES];

    logic [63:0] memory[256];

    int passed = 0;
    int failed = 0;

    task automatic check(input string what, input int cycle, input logic [63:0] got, input logic [63:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s in cycle %0d: got %h expected %h", what, cycle, got, expected);
            end
        end
    endtask

    function automatic logic [63:0] expand(input logic [7:0] mask);
        logic [63:0] bits;
        for (int n = 0; n < 8; n++) begin
            bits[8*n +: 8] = {8{mask[n]}};
        end
        return bits;
    endfunction

    // Cycles 0 .. 255 fill the buffer with full words. Later cycles mix reads
    // and masked writes on few addresses, then the loader pattern: a read
    // every second cycle and two-byte writes in between.
    task automatic choose_inputs(input int cycle);
        logic [7:0] span;
        int lane;
        write_data = {$urandom, $urandom};
        if (cycle < 256) begin
            enable = 1'b1;
            write = 1'b1;
            address = 8'(cycle);
            byte_mask = 8'hff;
            return;
        end
        if (cycle < 14000) begin
            span = (cycle < 7000) ? 8'd3 : 8'd255;
            enable = $urandom_range(9) != 0;
            write = 1'($urandom_range(1));
            address = 8'($urandom) & span;
            byte_mask = 8'($urandom);
            if (cycle % 50 == 0) begin
                byte_mask = 8'h00;
            end
            return;
        end
        lane = $urandom_range(3);
        enable = 1'b1;
        write = 1'(cycle % 2);
        address = write ? 8'($urandom_range(15)) : 8'((cycle / 2) % 16);
        byte_mask = 8'((1 << lane) | (1 << (lane + 4)));
    endtask

    initial begin
        int last_read;
        last_read = -1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);

            // the edge that ends cycle - 1: the macro acts on what was presented in cycle - 2
            if (cycle >= 2 && presented_enable[cycle-2]) begin
                if (presented_write[cycle-2]) begin
                    memory[presented_address[cycle-2]] = (memory[presented_address[cycle-2]] & ~expand(presented_mask[cycle-2]))
                                                       | (presented_data[cycle-2] & expand(presented_mask[cycle-2]));
                end else begin
                    captured[cycle-2] = memory[presented_address[cycle-2]];
                end
            end

            #1;
            choose_inputs(cycle);
            presented_enable[cycle] = enable;
            presented_write[cycle] = write;
            presented_address[cycle] = address;
            presented_data[cycle] = write_data;
            presented_mask[cycle] = byte_mask;

            @(negedge clk);

            // macro pins carry what was presented one cycle earlier
            if (cycle >= 1) begin
                check("A_MEN", cycle, 64'(u_buffer.u_macro.A_MEN), 64'(presented_enable[cycle-1]));
                check("A_WEN", cycle, 64'(u_buffer.u_macro.A_WEN), 64'(presented_enable[cycle-1] & presented_write[cycle-1]));
                check("A_REN", cycle, 64'(u_buffer.u_macro.A_REN), 64'(presented_enable[cycle-1] && !presented_write[cycle-1]));
                check("A_ADDR", cycle, 64'(u_buffer.u_macro.A_ADDR), 64'(presented_address[cycle-1]));
                check("A_DIN", cycle, u_buffer.u_macro.A_DIN, presented_data[cycle-1]);
                check("A_BM", cycle, u_buffer.u_macro.A_BM, expand(presented_mask[cycle-1]));
            end

            // read data of a read presented in cycle c is valid from cycle c + 3 and held through writes
            if (cycle >= 3 && presented_enable[cycle-3] && !presented_write[cycle-3]) begin
                last_read = cycle - 3;
            end
            if (last_read >= 0) begin
                check("read_data", cycle, read_data, captured[last_read]);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "LLR buffer test failed");
        end
        $finish;
    end

endmodule
