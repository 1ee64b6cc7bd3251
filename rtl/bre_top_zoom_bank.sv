// Channel repeater of the zoom bus.
(* keep_hierarchy *)
module bre_top_zoom_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [9:0]  in_start,
    output logic        valid,
    output logic [9:0]  start
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        start <= in_start;
    end

endmodule
