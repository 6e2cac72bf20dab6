// ---------------------------------------------------------------
// duc_ring_port.sv
// Register ring packet engine of one node
// ---------------------------------------------------------------

module duc_ring_port (
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic [2:0]  node_id,

    input  logic [7:0]  in_data,
    input  logic        in_valid,
    output logic [7:0]  out_data,
    output logic        out_valid,

    output logic [6:0]  address,
    output logic        address_strobe,
    input  logic [31:0] read_data,
    input  logic        write_refused,
    output logic        write_strobe,
    output logic [31:0] write_data
);

    logic [2:0]  position;
    logic        discard;
    logic        addressed;
    logic        is_read;
    logic        accepted;
    logic [31:0] read_shift;

    // byte position within the packet
    logic        first_byte;
    assign first_byte = in_valid && (position == 3'd0);

    logic        hit;
    assign hit = first_byte && (in_data[2:0] == node_id);

    // address byte of a packet for this node
    assign address_strobe = in_valid && (position == 3'd1) && addressed && !discard;
    assign address        = in_data[6:0];

    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            position   <= 3'd0;
            discard    <= 1'b1;
            addressed  <= 1'b0;
            is_read    <= 1'b0;
            accepted   <= 1'b0;
            read_shift <= 32'd0;
            write_data <= 32'd0;
            out_data   <= 8'd0;
            out_valid  <= 1'b0;
        end else begin
            // framing
            if (!in_valid) begin
                position <= 3'd0;
                discard  <= 1'b0;
            end else if (position != 3'd7) begin
                position <= position + 3'd1;
            end

            if (first_byte) begin
                addressed <= hit;
                is_read   <= in_data[7];
            end

            if (address_strobe) begin
                accepted   <= is_read || !write_refused;
                read_shift <= read_data;
            end

            if (in_valid && addressed && (position >= 3'd2) && (position <= 3'd5)) begin
                write_data <= {write_data[23:0], in_data};
                read_shift <= {read_shift[23:0], 8'd0};
            end

            // forwarded byte, one cycle a node
            out_valid <= in_valid && !discard;
            out_data  <= in_data;
            if (address_strobe && (is_read || !write_refused)) begin
                out_data <= {1'b1, in_data[6:0]};
            end
            if (in_valid && addressed && is_read && (position >= 3'd2) && (position <= 3'd5)) begin
                out_data <= read_shift[31:24];
            end
        end
    end

    // a write takes effect as its last byte passes
    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            write_strobe <= 1'b0;
        end else begin
            write_strobe <= in_valid && addressed && !is_read && accepted && !discard && (position == 3'd5);
        end
    end

endmodule
