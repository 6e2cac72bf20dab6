// ---------------------------------------------------------------
// duc_block_writer.sv
// Carrier buffer write side
// ---------------------------------------------------------------

module duc_block_writer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [1:0]         period,

    input  logic               sample_valid,
    input  logic               sample_stream,
    input  logic               sample_carrier,
    input  logic               sample_first,
    input  logic signed [15:0] sample,

    output logic [1:0]         write_enable,
    output logic [7:0]         write_address,
    output logic [31:0]        write_data
);

    logic [15:0] in_phase;
    logic [1:0]  block;
    logic [5:0]  index;

    // a word is written with its Q sample, I is held one cycle
    assign write_enable[0] = sample_valid && sample_stream && !sample_carrier;
    assign write_enable[1] = sample_valid && sample_stream && sample_carrier;
    assign write_address   = {block, index};
    assign write_data      = {sample, in_phase};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase <= 16'd0;
            block    <= 2'd0;
            index    <= 6'd0;
        end else begin
            if (sample_valid && !sample_stream) begin
                in_phase <= sample;
            end

            // block of the release, sample index within it
            if (sample_valid && sample_first && !sample_stream && !sample_carrier) begin
                block <= period;
                index <= 6'd0;
            end else if (write_enable[1]) begin
                index <= index + 6'd1;
            end
        end
    end

endmodule
