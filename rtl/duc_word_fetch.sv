// ---------------------------------------------------------------
// duc_word_fetch.sv
// Lead-in fetch of carrier words and start phase
// ---------------------------------------------------------------

module duc_word_fetch #(
    parameter logic [8:0] DEADLINE = 9'd440
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lead,
    input  logic [8:0]  cycle,
    input  logic [31:0] nco_base,

    input  logic        acknowledge_async,
    output logic        request,

    output logic        word_load,
    output logic        phase_clear,
    output logic        phase_step,
    output logic        phase_bit,
    output logic        phase_add
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        COMPUTE,
        DONE
    } fetch_state_t;

    fetch_state_t state;
    fetch_state_t state_next;
    logic         acknowledge;
    logic         fresh;
    logic [5:0]   step_count;

    duc_sync_bit u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (acknowledge_async),
        .sync_out (acknowledge)
    );

    // Without an acknowledge by the deadline the start phase is still
    // computed, from the words of the previous start.
    always_comb begin
        state_next = state;
        if (!lead) begin
            state_next = IDLE;
        end else begin
            case (state)
                IDLE: begin
                    state_next = WAIT;
                end
                WAIT: begin
                    if (acknowledge || (cycle == DEADLINE)) begin
                        state_next = COMPUTE;
                    end
                end
                COMPUTE: begin
                    if (step_count == 6'd33) begin
                        state_next = DONE;
                    end
                end
                default: begin
                    state_next = DONE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            request    <= 1'b0;
            fresh      <= 1'b0;
            step_count <= 6'd0;
        end else begin
            state   <= state_next;
            request <= (state_next == WAIT) || (state_next == COMPUTE);

            if (state == WAIT) begin
                fresh      <= acknowledge;
                step_count <= 6'd0;
            end else if (state == COMPUTE) begin
                step_count <= step_count + 6'd1;
            end
        end
    end

    // clear, 32 shift-and-add steps, then the phase word
    logic [4:0] bit_select;

    assign bit_select = 5'd31 - 5'(step_count - 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_load   <= 1'b0;
            phase_clear <= 1'b0;
            phase_step  <= 1'b0;
            phase_bit   <= 1'b0;
            phase_add   <= 1'b0;
        end else begin
            word_load   <= (state == COMPUTE) && (step_count == 6'd0) && fresh;
            phase_clear <= (state == COMPUTE) && (step_count == 6'd0);
            phase_step  <= (state == COMPUTE) && (step_count != 6'd0) && (step_count <= 6'd32);
            phase_bit   <= nco_base[bit_select];
            phase_add   <= (state == COMPUTE) && (step_count == 6'd33);
        end
    end

endmodule
