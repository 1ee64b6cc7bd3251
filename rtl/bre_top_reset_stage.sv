// Copy of the core reset's last two pipeline stages for a distant region.
(* keep_hierarchy *)
module bre_top_reset_stage (
    input  logic clk,
    input  logic reset_in_n,    // core reset, west stage
    output logic reset_out_n    // in step with the top's core reset
);

    logic stage_q;

    always_ff @(posedge clk) begin
        stage_q <= reset_in_n;
        reset_out_n <= stage_q;
    end

endmodule
