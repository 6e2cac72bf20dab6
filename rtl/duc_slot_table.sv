// ---------------------------------------------------------------
// duc_slot_table.sv
// Frame buffer slot valid bits of one antenna
// ---------------------------------------------------------------

module duc_slot_table (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       set,
    input  logic [5:0] set_slot,

    input  logic       release_strobe,
    input  logic [3:0] release_class,
    input  logic       clear,
    output logic [3:0] release_valid
);

    logic [63:0] valid;
    logic [63:0] set_mask;
    logic [63:0] release_mask;

    assign set_mask     = {63'd0, set} << set_slot;
    assign release_mask = {60'd0, {4{release_strobe}}} << {release_class, 2'b00};

    // a clear or a release wins over a set in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid         <= '0;
            release_valid <= '0;
        end else begin
            if (clear) begin
                valid <= '0;
            end else begin
                valid <= (valid | set_mask) & ~release_mask;
            end
            if (release_strobe) begin
                release_valid <= valid[{release_class, 2'b00} +: 4];
            end
        end
    end

endmodule
