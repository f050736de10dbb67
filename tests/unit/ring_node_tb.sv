// Testbench for the ring node and register map, driven through packets.
`timescale 1ns / 1ps

module ring_node_tb;

    localparam logic [1:0] WRITE_REQUEST = 2'd0;
    localparam logic [1:0] READ_REQUEST = 2'd1;
    localparam logic [1:0] WRITE_RESPONSE = 2'd2;
    localparam logic [1:0] READ_RESPONSE = 2'd3;

    // shift table of the specification, entry e = 6q + 2k + j
    int spec_table [48] = '{
        60, 163, 52, 114, 215, 251,
        225, 122, 1, 41, 56, 147,
        50, 230, 5, 251, 160, 107,
        203, 128, 178, 182, 192, 39,
        174, 45, 149, 147, 234, 72,
        158, 12, 188, 186, 236, 216,
        46, 204, 255, 59, 217, 251,
        203, 132, 215, 245, 12, 114
    };

    // DUT
    logic         clk = 1'b0;
    logic         port_rst_n = 1'b0;
    logic         rst_n;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_first = 1'b0;
    logic [15:0]  in_data = 16'd0;
    logic         out_valid;
    logic         out_first;
    logic [15:0]  out_data;
    logic         reg_write;
    logic [7:0]   reg_address;
    logic [15:0]  reg_write_data;
    logic [15:0]  reg_read_data;
    logic [383:0] shift_table;
    logic [9:0]   frame_length;
    logic [2:0]   iterations;
    logic         config_valid;
    logic [15:0]  frames_started = 16'h1234;
    logic [15:0]  positions_decided = 16'hfedc;
    logic [7:0]   frames_cut = 8'h5a;
    logic         shadow_valid = 1'b1;
    logic         window_busy = 1'b0;
    logic         core_active = 1'b1;

    always #20 clk = ~clk;

    ldpcd_reset_synchronizer u_reset_sync (
        .clk        (clk),
        .rst_n      (port_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_n)
    );

    ldpcd_ring_node u_node (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_data        (in_data),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .out_data       (out_data),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    ldpcd_ring_registers u_registers (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .shift_table       (shift_table),
        .frame_length      (frame_length),
        .iterations        (iterations),
        .config_valid      (config_valid),
        .frames_started    (frames_started),
        .positions_decided (positions_decided),
        .frames_cut        (frames_cut),
        .shadow_valid      (shadow_valid),
        .window_busy       (window_busy),
        .core_active       (core_active)
    );

    // OUTPUT MONITOR
    // Inputs change and outputs are sampled at the falling edge.
    logic [16:0] received [$];   // {first, data}
    int          passed = 0;
    int          failed = 0;

    always @(negedge clk) begin
        if (out_valid) begin
            received.push_back({out_first, out_data});
        end
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    function automatic logic [15:0] header(input logic [1:0] operation, input int hop, input logic [7:0] address,
                                           input logic [2:0] reserved = 3'd0);
        return {operation, 3'(hop), reserved, address};
    endfunction

    task automatic flit(input logic valid, input logic first, input logic [15:0] data);
        @(negedge clk);
        in_valid = valid;
        in_first = first;
        in_data = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            flit(1'b0, 1'b0, 16'hdead);
        end
    endtask

    task automatic send(input logic [1:0] operation, input int hop, input logic [7:0] address, input logic [15:0] data);
        flit(1'b1, 1'b1, header(operation, hop, address));
        flit(1'b1, 1'b0, data);
    endtask

    // Sends one packet and waits for it to leave; the flits seen are in received.
    task automatic transact(input logic [1:0] operation, input int hop, input logic [7:0] address,
                            input logic [15:0] data);
        received.delete();
        send(operation, hop, address, data);
        idle(3);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        transact(WRITE_REQUEST, 0, address, data);
        check(received.size() == 2 && received[0] == {1'b1, header(WRITE_RESPONSE, 0, address)} && received[1] == {1'b0, data},
              $sformatf("write response to 0x%02x", address));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        logic [16:0] response;
        transact(READ_REQUEST, 0, address, 16'hbeef);
        response = (received.size() == 2) ? received[1] : 17'h1xxxx;
        check(received.size() == 2 && received[0] == {1'b1, header(READ_RESPONSE, 0, address)} && !response[16],
              $sformatf("read response shape for 0x%02x", address));
        data = response[15:0];
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
        logic [15:0] data;
        read_register(address, data);
        check(data === expected, $sformatf("register 0x%02x reads %04x, expected %04x", address, data, expected));
    endtask

    function automatic logic [15:0] default_shift(input int n);
        return {8'(spec_table[2*n+1]), 8'(spec_table[2*n])};
    endfunction

    // TESTS
    logic [15:0] shadow_copy [24];

    initial begin
        idle(3);
        check(!out_valid, "no output in reset");
        port_rst_n = 1'b1;
        idle(3);

        // reset values
        for (int n = 0; n < 24; n++) begin
            expect_register(8'(n), default_shift(n));
            check(shift_table[16*n +: 16] == default_shift(n), $sformatf("shift_table output %0d after reset", n));
        end
        expect_register(8'h18, 16'd16);
        expect_register(8'h19, 16'd4);
        expect_register(8'h1a, 16'd0);
        check(frame_length == 10'd16 && iterations == 3'd4 && !config_valid, "configuration outputs after reset");

        // status inputs
        expect_register(8'h1b, 16'h1234);
        expect_register(8'h1c, 16'hfedc);
        expect_register(8'h1d, 16'h5a03);
        window_busy = 1'b1;
        core_active = 1'b0;
        shadow_valid = 1'b0;
        expect_register(8'h1d, 16'h5a04);
        for (int address = 8'h1e; address < 256; address += 17) begin
            expect_register(8'(address), 16'd0);
        end

        // write and read back
        for (int n = 0; n < 24; n++) begin
            shadow_copy[n] = 16'($urandom);
            write_register(8'(n), shadow_copy[n]);
        end
        for (int n = 0; n < 24; n++) begin
            expect_register(8'(n), shadow_copy[n]);
            check(shift_table[16*n +: 16] == shadow_copy[n], $sformatf("shift_table output %0d after write", n));
        end
        write_register(8'h18, 16'hffff);
        expect_register(8'h18, 16'h03ff);
        check(frame_length == 10'd1023, "frame length 1023");
        write_register(8'h18, 16'd2);
        expect_register(8'h18, 16'd2);
        check(frame_length == 10'd2, "frame length output as written");
        write_register(8'h18, 16'd100);
        check(frame_length == 10'd100, "frame length 100");
        for (int n = 0; n < 8; n++) begin
            write_register(8'h19, 16'hfff8 | 16'(n));
            expect_register(8'h19, 16'(n));
            check(iterations == 3'(n), $sformatf("iterations output %0d", n));
        end
        write_register(8'h1a, 16'hffff);
        expect_register(8'h1a, 16'd1);
        check(config_valid, "configuration valid set");
        write_register(8'h1a, 16'hfffe);
        check(!config_valid, "configuration valid cleared");

        // read-only and unlisted addresses ignore writes
        write_register(8'h1b, 16'h0000);
        write_register(8'h1d, 16'h0000);
        write_register(8'h38, 16'h1111);
        write_register(8'h98, 16'h2222);
        expect_register(8'h1b, 16'h1234);
        expect_register(8'h1d, 16'h5a04);
        expect_register(8'h18, 16'd100);
        expect_register(8'h00, shadow_copy[0]);

        // hop count above 0 is lowered and nothing is taken
        for (int hop = 1; hop < 8; hop++) begin
            transact(WRITE_REQUEST, hop, 8'h05, 16'h0bad);
            check(received.size() == 2 && received[0] == {1'b1, header(WRITE_REQUEST, hop - 1, 8'h05)} && received[1] == {1'b0, 16'h0bad},
                  $sformatf("write request hop %0d forwarded", hop));
            transact(READ_REQUEST, hop, 8'h05, 16'h7777);
            check(received.size() == 2 && received[0] == {1'b1, header(READ_REQUEST, hop - 1, 8'h05)} && received[1] == {1'b0, 16'h7777},
                  $sformatf("read request hop %0d forwarded", hop));
        end
        expect_register(8'h05, shadow_copy[5]);

        // reserved bits
        received.delete();
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h06, 3'd5));
        flit(1'b1, 1'b0, 16'h6666);
        flit(1'b1, 1'b1, header(READ_REQUEST, 2, 8'h07, 3'd6));
        flit(1'b1, 1'b0, 16'h4444);
        idle(3);
        check(received.size() == 4, "reserved test flit count");
        if (received.size() == 4) begin
            check(received[0] == {1'b1, header(WRITE_RESPONSE, 0, 8'h06, 3'd5)}, "reserved bits on a taken write");
            check(received[2] == {1'b1, header(READ_REQUEST, 1, 8'h07, 3'd6)}, "reserved bits on a forwarded read");
        end
        shadow_copy[6] = 16'h6666;
        expect_register(8'h06, 16'h6666);

        // responses pass unchanged
        for (int hop = 0; hop < 8; hop++) begin
            transact(WRITE_RESPONSE, hop, 8'h08, 16'h1357);
            check(received.size() == 2 && received[0] == {1'b1, header(WRITE_RESPONSE, hop, 8'h08)} && received[1] == {1'b0, 16'h1357},
                  $sformatf("write response hop %0d unchanged", hop));
            transact(READ_RESPONSE, hop, 8'h08, 16'h2468);
            check(received.size() == 2 && received[0] == {1'b1, header(READ_RESPONSE, hop, 8'h08)} && received[1] == {1'b0, 16'h2468},
                  $sformatf("read response hop %0d unchanged", hop));
        end
        expect_register(8'h08, shadow_copy[8]);

        // back to back: write then read of the same register
        received.delete();
        send(WRITE_REQUEST, 0, 8'h09, 16'h9999);
        send(READ_REQUEST, 0, 8'h09, 16'h0000);
        send(READ_REQUEST, 3, 8'h09, 16'h0101);
        send(READ_REQUEST, 0, 8'h1b, 16'h0000);
        idle(3);
        check(received.size() == 8, "back to back flit count");
        if (received.size() == 8) begin
            check(received[3] == {1'b0, 16'h9999}, "read right after write sees the new value");
            check(received[4] == {1'b1, header(READ_REQUEST, 2, 8'h09)} && received[5] == {1'b0, 16'h0101},
                  "request for another node between taken requests");
            check(received[7] == {1'b0, 16'h1234}, "FRAMES read back to back");
        end
        shadow_copy[9] = 16'h9999;

        // cut packets: header then idle, header then header
        received.delete();
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h0a, 3'd0));
        idle(1);
        flit(1'b1, 1'b0, 16'haaaa);
        idle(3);
        check(received.size() == 1 && received[0] == {1'b1, header(WRITE_RESPONSE, 0, 8'h0a)},
              "cut write forwards its header only");
        received.delete();
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h0a, 3'd0));
        send(READ_REQUEST, 0, 8'h0a, 16'h0000);
        idle(3);
        check(received.size() == 3 && received[1] == {1'b1, header(READ_RESPONSE, 0, 8'h0a)} &&
              received[2] == {1'b0, shadow_copy[10]}, "header after header: the second packet is served");
        received.delete();
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 2, 8'h0a, 3'd0));
        idle(1);
        flit(1'b1, 1'b0, 16'haaaa);
        idle(3);
        check(received.size() == 1 && received[0] == {1'b1, header(WRITE_REQUEST, 1, 8'h0a)},
              "cut request for another node forwards its header only");
        expect_register(8'h0a, shadow_copy[10]);

        // data flits without a header are dropped
        received.delete();
        flit(1'b1, 1'b0, 16'h1111);
        flit(1'b1, 1'b0, 16'h2222);
        idle(2);
        send(READ_REQUEST, 0, 8'h0b, 16'h0000);
        flit(1'b1, 1'b0, 16'h3333);
        idle(3);
        check(received.size() == 2 && received[1] == {1'b0, shadow_copy[11]}, "stray data flits dropped");

        // first and data lines are ignored without valid
        received.delete();
        flit(1'b0, 1'b1, header(WRITE_REQUEST, 0, 8'h0e, 3'd0));
        flit(1'b1, 1'b0, 16'heeee);
        flit(1'b0, 1'b1, header(READ_REQUEST, 0, 8'h0e, 3'd0));
        idle(3);
        check(received.size() == 0, "nothing forwarded without valid");
        expect_register(8'h0e, shadow_copy[14]);

        // reset between header and data flit
        received.delete();
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h0c, 3'd0));
        #5;
        port_rst_n = 1'b0;
        flit(1'b1, 1'b0, 16'hcccc);
        check(!out_valid && !reg_write, "reset clears the output and the write at once");
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h0c, 3'd0));
        flit(1'b1, 1'b0, 16'hcccc);
        #3;
        port_rst_n = 1'b1;
        // two cycles of reset synchronizer, fed with a live packet stream
        flit(1'b1, 1'b1, header(READ_REQUEST, 0, 8'h0c, 3'd0));
        check(!rst_n, "reset synchronizer still holds after the first edge");
        flit(1'b1, 1'b0, 16'hcccc);
        check(rst_n, "reset synchronizer released after two edges");
        idle(2);
        check(received.size() == 0, "nothing leaves across the reset");
        check(shift_table[16*12 +: 16] == default_shift(12), "no write across the reset");
        for (int n = 0; n < 24; n++) begin
            shadow_copy[n] = default_shift(n);
        end

        // reset during a data flit, then a header in the first cycle after release
        received.delete();
        flit(1'b1, 1'b0, 16'h5555);
        port_rst_n = 1'b0;
        #1;
        port_rst_n = 1'b1;
        check(!rst_n, "short reset pulse asserts the synchronized reset");
        idle(1);
        check(!rst_n, "synchronized reset held after one edge");
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 0, 8'h0d, 3'd0));
        check(rst_n, "synchronized reset released");
        flit(1'b1, 1'b0, 16'hd00d);
        idle(3);
        check(received.size() == 2 && received[0] == {1'b1, header(WRITE_RESPONSE, 0, 8'h0d)} &&
              received[1] == {1'b0, 16'hd00d}, "first header after reset is taken");
        expect_register(8'h0d, 16'hd00d);
        expect_register(8'h18, 16'd16);
        expect_register(8'h1a, 16'd0);

        // scan mode bypasses the reset synchronizer
        scan_mode = 1'b1;
        port_rst_n = 1'b0;
        #1;
        check(!rst_n, "scan mode: reset follows the port");
        port_rst_n = 1'b1;
        #1;
        check(rst_n, "scan mode: release follows the port");
        scan_mode = 1'b0;
        idle(3);
        expect_register(8'h0d, default_shift(13));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
