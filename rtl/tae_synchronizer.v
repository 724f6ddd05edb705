// ============================================================================
// tae_synchronizer.v : two-register level synchronizer
// ============================================================================

module tae_synchronizer (
    input  wire clk,
    input  wire level_in,
    output wire level_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage  <= level_in;
        second_stage <= first_stage;
    end

    assign level_out = second_stage;

endmodule
