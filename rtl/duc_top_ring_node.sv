// ---------------------------------------------------------------
// duc_top_ring_node.sv
// Register ring node 0 of the top level
// ---------------------------------------------------------------

module duc_top_ring_node (
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    output logic [7:0]  carrier_enable,
    output logic [8:0]  release_offset,

    input  logic        scheduler_aligned,
    input  logic [11:0] scheduler_index,
    input  logic [15:0] frames_accepted,
    input  logic [15:0] drops_window,
    input  logic [15:0] drops_truncated,
    input  logic [15:0] drops_repeat,
    input  logic [15:0] pairs_muted
);

    localparam logic [6:0] CARRIER_ENABLE   = 7'h00;
    localparam logic [6:0] RELEASE_OFFSET   = 7'h01;
    localparam logic [6:0] SCHEDULER_STATUS = 7'h02;
    localparam logic [6:0] FRAMES_ACCEPTED  = 7'h03;
    localparam logic [6:0] DROPS_WINDOW     = 7'h04;
    localparam logic [6:0] DROPS_TRUNCATED  = 7'h05;
    localparam logic [6:0] DROPS_REPEAT     = 7'h06;
    localparam logic [6:0] PAIRS_MUTED      = 7'h07;

    logic [6:0]  address;
    logic        address_strobe;
    logic [31:0] read_data;
    logic        write_strobe;
    logic [31:0] write_data;
    logic [6:0]  write_address;

    duc_ring_port u_port (
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .node_id        (3'd0),
        .in_data        (ring_in_data),
        .in_valid       (ring_in_valid),
        .out_data       (ring_out_data),
        .out_valid      (ring_out_valid),
        .address        (address),
        .address_strobe (address_strobe),
        .read_data      (read_data),
        .write_refused  (1'b0),
        .write_strobe   (write_strobe),
        .write_data     (write_data)
    );

    // ---------------------------------------------------------------
    // Read data
    // ---------------------------------------------------------------
    always_comb begin
        case (address)
            CARRIER_ENABLE:   read_data = {24'd0, carrier_enable};
            RELEASE_OFFSET:   read_data = {23'd0, release_offset};
            SCHEDULER_STATUS: read_data = {4'd0, scheduler_index, 15'd0, scheduler_aligned};
            FRAMES_ACCEPTED:  read_data = {16'd0, frames_accepted};
            DROPS_WINDOW:     read_data = {16'd0, drops_window};
            DROPS_TRUNCATED:  read_data = {16'd0, drops_truncated};
            DROPS_REPEAT:     read_data = {16'd0, drops_repeat};
            PAIRS_MUTED:      read_data = {16'd0, pairs_muted};
            default:          read_data = 32'd0;
        endcase
    end

    // ---------------------------------------------------------------
    // Writable registers
    // ---------------------------------------------------------------
    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            write_address  <= '0;
            carrier_enable <= '0;
            release_offset <= '0;
        end else begin
            if (address_strobe) begin
                write_address <= address;
            end
            if (write_strobe && (write_address == CARRIER_ENABLE)) begin
                carrier_enable <= write_data[7:0];
            end
            if (write_strobe && (write_address == RELEASE_OFFSET)) begin
                release_offset <= write_data[8:0];
            end
        end
    end

endmodule
