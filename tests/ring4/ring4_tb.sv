// Four ldpcd instances chained on one register ring.
`timescale 1ns / 1ps

module ring4_tb;

    localparam int UNITS = 4;
    localparam realtime RING_PERIOD = 40.0;
    localparam realtime CORE_PERIOD = 7.142;

    localparam logic [1:0] WRITE_REQUEST = 2'd0;
    localparam logic [1:0] READ_REQUEST = 2'd1;
    localparam logic [1:0] WRITE_RESPONSE = 2'd2;
    localparam logic [1:0] READ_RESPONSE = 2'd3;

    localparam logic [7:0] SHIFT5 = 8'h05;
    localparam logic [7:0] SHIFT23 = 8'h17;
    localparam logic [7:0] LENGTH = 8'h18;
    localparam logic [7:0] STATUS = 8'h1d;

    // CLOCKS AND RESETS
    logic             core_clk = 1'b0;
    logic             ring_clk = 1'b0;
    logic             core_rst_n = 1'b1;
    logic [UNITS-1:0] ring_rst_n = '1;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever begin
            #(RING_PERIOD / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // RING OF FOUR
    logic             in_valid = 1'b0;
    logic             in_first = 1'b0;
    logic [15:0]      in_data = 16'd0;
    logic [UNITS:0]        link_valid;
    logic [UNITS:0]        link_first;
    logic [UNITS:0][15:0]  link_data;

    assign link_valid[0] = in_valid;
    assign link_first[0] = in_first;
    assign link_data[0] = in_data;

    for (genvar n = 0; n < UNITS; n++) begin : g_unit
        logic        llr_ready;
        logic        dec_valid;
        logic        dec_last;
        logic [15:0] dec_data;
        logic [8:0]  scan_out;

        ldpcd u_ldpcd (
            .core_clk       (core_clk),
            .core_rst_n     (core_rst_n),
            .ring_clk       (ring_clk),
            .ring_rst_n     (ring_rst_n[n]),
            .llr_valid      (1'b0),
            .llr_ready      (llr_ready),
            .llr_first      (1'b0),
            .llr_data       (24'd0),
            .dec_valid      (dec_valid),
            .dec_ready      (1'b1),
            .dec_last       (dec_last),
            .dec_data       (dec_data),
            .ring_in_valid  (link_valid[n]),
            .ring_in_first  (link_first[n]),
            .ring_in_data   (link_data[n]),
            .ring_out_valid (link_valid[n+1]),
            .ring_out_first (link_first[n+1]),
            .ring_out_data  (link_data[n+1]),
            .scan_en        (1'b0),
            .scan_mode      (1'b0),
            .scan_in        (9'd0),
            .scan_out       (scan_out)
        );
    end

    // RING OUTPUT
    // Inputs change and the ring end is sampled at the falling edge.
    logic [16:0] received [$];   // {first, data}
    int          passed = 0;
    int          failed = 0;

    always @(negedge ring_clk) begin
        if (link_valid[UNITS]) begin
            received.push_back({link_first[UNITS], link_data[UNITS]});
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

    function automatic logic [15:0] header(input logic [1:0] operation, input int hop, input logic [7:0] address);
        return {operation, 3'(hop), 3'd0, address};
    endfunction

    task automatic flit(input logic valid, input logic first, input logic [15:0] data);
        @(negedge ring_clk);
        in_valid = valid;
        in_first = first;
        in_data = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            flit(1'b0, 1'b0, 16'h0000);
        end
    endtask

    task automatic send(input logic [1:0] operation, input int hop, input logic [7:0] address, input logic [15:0] data);
        flit(1'b1, 1'b1, header(operation, hop, address));
        flit(1'b1, 1'b0, data);
    endtask

    // One packet through the whole ring; the flits seen at its end are in received.
    task automatic transact(input logic [1:0] operation, input int hop, input logic [7:0] address, input logic [15:0] data);
        received.delete();
        send(operation, hop, address, data);
        idle(UNITS + 2);
    endtask

    task automatic expect_packet(input logic [15:0] expected_header, input logic [15:0] expected_data, input string what);
        logic [16:0] first;
        logic [16:0] second;
        first = (received.size() > 0) ? received[0] : 17'h0;
        second = (received.size() > 1) ? received[1] : 17'h1ffff;
        check(received.size() == 2 && first == {1'b1, expected_header} && second == {1'b0, expected_data},
              $sformatf("%0s (%0d flits, %05x %05x)", what, received.size(), first, second));
    endtask

    task automatic write_unit(input int unit, input logic [7:0] address, input logic [15:0] data);
        transact(WRITE_REQUEST, unit, address, data);
        expect_packet(header(WRITE_RESPONSE, 0, address), data, $sformatf("write to unit %0d", unit));
    endtask

    task automatic expect_unit(input int unit, input logic [7:0] address, input logic [15:0] expected);
        transact(READ_REQUEST, unit, address, 16'h0000);
        expect_packet(header(READ_RESPONSE, 0, address), expected, $sformatf("read 0x%02x of unit %0d", address, unit));
    endtask

    function automatic logic [15:0] unit_value(input int unit, input int round);
        return 16'h1000 * 16'(round + 1) + 16'h0101 * 16'(unit + 1);
    endfunction

    // TESTS
    logic [16:0] status_response;
    logic        reset_seen_high;

    initial begin
        // resets start high so that the asynchronous reset has a falling edge
        repeat (4) begin
            @(posedge ring_clk);
        end
        #(RING_PERIOD * 0.3);
        core_rst_n = 1'b0;
        ring_rst_n = '0;
        idle(3);
        check(link_valid == '0, "nothing on the ring in reset");
        core_rst_n = 1'b1;
        ring_rst_n = '1;
        idle(4);

        // every unit answers with its reset values
        for (int unit = 0; unit < UNITS; unit++) begin
            expect_unit(unit, SHIFT5, ldpcd_pkg::DEFAULT_SHIFT_TABLE[16*5 +: 16]);
            expect_unit(unit, LENGTH, 16'd16);
        end

        // hop counts 0 .. 3 address the units in ring order
        for (int unit = 0; unit < UNITS; unit++) begin
            write_unit(unit, SHIFT5, unit_value(unit, 0));
            write_unit(unit, SHIFT23, ~unit_value(unit, 0));
        end
        for (int unit = 0; unit < UNITS; unit++) begin
            expect_unit(unit, SHIFT5, unit_value(unit, 0));
            expect_unit(unit, SHIFT23, ~unit_value(unit, 0));
        end

        // hop counts above 3 pass every unit and leave lowered by 4
        for (int hop = UNITS; hop < 8; hop++) begin
            transact(READ_REQUEST, hop, SHIFT5, 16'h4321);
            expect_packet(header(READ_REQUEST, hop - UNITS, SHIFT5), 16'h4321, $sformatf("read with hop %0d passes", hop));
            transact(WRITE_REQUEST, hop, SHIFT5, 16'h5432);
            expect_packet(header(WRITE_REQUEST, hop - UNITS, SHIFT5), 16'h5432, $sformatf("write with hop %0d passes", hop));
        end

        // back-to-back reads, each answered in passing by its own unit
        received.delete();
        for (int unit = UNITS - 1; unit >= 0; unit--) begin
            send(READ_REQUEST, unit, SHIFT5, 16'h0000);
        end
        idle(UNITS + 2);
        check(received.size() == 2 * UNITS, "back-to-back reads flit count");
        for (int i = 0; i < UNITS && received.size() == 2 * UNITS; i++) begin
            check(received[2*i] == {1'b1, header(READ_RESPONSE, 0, SHIFT5)} &&
                  received[2*i+1] == {1'b0, unit_value(UNITS - 1 - i, 0)}, $sformatf("back-to-back read %0d", i));
        end

        // core out of reset in every STATUS
        for (int unit = 0; unit < UNITS; unit++) begin
            transact(READ_REQUEST, unit, STATUS, 16'h0000);
            status_response = (received.size() > 1) ? received[1] : 17'h0;
            check(received.size() == 2 && status_response[0], $sformatf("STATUS of unit %0d shows the core active", unit));
        end

        // unit 1 is reset while a write to unit 2 has its header past it and its data inside it
        received.delete();
        send(WRITE_REQUEST, 2, SHIFT5, unit_value(2, 1));
        repeat (2) begin
            @(posedge ring_clk);
        end
        #1;
        check(link_first[3] && link_valid[3] && !link_first[2] && link_valid[2], "header in unit 2, data in unit 1");
        ring_rst_n[1] = 1'b0;
        #1;
        check(!link_valid[2], "unit 1 output cleared at once");
        idle(UNITS + 2);
        check(received.size() == 1 && received[0] == {1'b1, header(WRITE_RESPONSE, 0, SHIFT5)},
              "cut packet leaves as a lone header");

        // the other units keep working: unit 0 takes a write, its response dies in unit 1
        transact(WRITE_REQUEST, 0, SHIFT5, unit_value(0, 1));
        check(received.size() == 0, "nothing passes a unit in reset");
        check(g_unit[0].u_ldpcd.u_ring_registers.shift_table[16*5 +: 16] == unit_value(0, 1), "unit 0 written during the reset");

        // release at a falling edge, then a write reaches unit 1 in its first cycle out of reset
        ring_rst_n[1] = 1'b1;
        received.delete();
        @(posedge ring_clk);
        #1;
        check(!g_unit[1].u_ldpcd.u_ring_node.rst_n, "unit 1 held after the first edge");
        flit(1'b1, 1'b1, header(WRITE_REQUEST, 1, LENGTH));
        @(posedge ring_clk);
        #1;
        reset_seen_high = g_unit[1].u_ldpcd.u_ring_node.rst_n;
        check(reset_seen_high && link_first[1] && link_valid[1], "header at unit 1 in its first cycle out of reset");
        flit(1'b1, 1'b0, 16'd77);
        idle(UNITS + 2);
        expect_packet(header(WRITE_RESPONSE, 0, LENGTH), 16'd77, "write taken in the first cycle after reset");
        expect_unit(1, LENGTH, 16'd77);

        // unit 1 back at reset values, the others untouched
        expect_unit(1, SHIFT5, ldpcd_pkg::DEFAULT_SHIFT_TABLE[16*5 +: 16]);
        expect_unit(1, SHIFT23, ldpcd_pkg::DEFAULT_SHIFT_TABLE[16*23 +: 16]);
        expect_unit(0, SHIFT5, unit_value(0, 1));
        expect_unit(2, SHIFT5, unit_value(2, 0));
        expect_unit(3, SHIFT5, unit_value(3, 0));
        expect_unit(3, SHIFT23, ~unit_value(3, 0));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
