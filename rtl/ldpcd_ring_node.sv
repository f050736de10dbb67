// Register ring node that forwards packets and serves requests with hop count 0.
module ldpcd_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic        out_first,
    output logic [15:0] out_data,
    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [15:0] reg_write_data,
    input  logic [15:0] reg_read_data
);

    // HEADER DECODE
    logic [1:0]  operation;
    logic [2:0]  hop_count;
    logic        header_in;
    logic        data_in;
    logic        take;
    logic [15:0] header_out;
    logic [15:0] flit_out;

    logic        packet_open;   // last flit was a header
    logic        take_write;    // open packet is a write taken here
    logic        take_read;     // open packet is a read taken here

    assign operation = in_data[15:14];
    assign hop_count = in_data[13:11];
    assign header_in = in_valid & in_first;
    assign data_in = in_valid & !in_first & packet_open;
    assign take = header_in & !operation[1] & (hop_count == 3'd0);

    // FORWARDED FLIT
    always_comb begin
        header_out = in_data;
        if (!operation[1]) begin
            if (hop_count == 3'd0) begin
                header_out[15] = 1'b1;
            end else begin
                header_out[13:11] = hop_count - 3'd1;
            end
        end
    end

    always_comb begin
        if (header_in) begin
            flit_out = header_out;
        end else if (take_read) begin
            flit_out = reg_read_data;
        end else begin
            flit_out = in_data;
        end
    end

    // PACKET STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
            take_write <= 1'b0;
            take_read <= 1'b0;
            reg_address <= 8'd0;
        end else begin
            packet_open <= header_in;
            take_write <= take & (operation == 2'd0);
            take_read <= take & (operation == 2'd1);
            if (take) begin
                reg_address <= in_data[7:0];
            end
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_data <= 16'd0;
        end else begin
            out_valid <= header_in | data_in;
            out_first <= header_in;
            if (header_in | data_in) begin
                out_data <= flit_out;
            end
        end
    end

    // The write lands one cycle after the data flit, taking its data from the
    // output register, so the register clock gates see only flop outputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_write <= 1'b0;
        end else begin
            reg_write <= data_in & take_write;
        end
    end

    assign reg_write_data = out_data;

endmodule
