// Beat and start-command bank beside one slice's beat pins.
(* keep_hierarchy *)
module bre_top_bus_bank #(
    parameter logic [1:0] SLICE = 2'd0
) (
    input  logic         clk,
    input  logic         reset_in_n,    // core reset, west stage
    output logic         reset_out_n,   // to the partitions beside this bank
    input  logic         in_wr_valid,
    input  logic [1:0]   in_wr_slice,
    input  logic [7:0]   in_wr_slot,
    input  logic [511:0] in_wr_data,
    input  logic         in_cmd_valid,
    input  logic [7:0]   in_cmd_slot,
    output logic         wr_valid,
    output logic [1:0]   wr_slice,
    output logic [7:0]   wr_slot,
    output logic [511:0] wr_data,
    output logic         cmd_valid,
    output logic [7:0]   cmd_slot
);

    logic own_beat;
    logic rst_n;            // in step with the top's core reset

    assign own_beat = in_wr_valid && in_wr_slice == SLICE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            cmd_valid <= 1'b0;
        end else begin
            wr_valid <= own_beat;
            cmd_valid <= in_cmd_valid;
        end
    end

    // The bank's own reset stages keep the core reset off the strip-long
    // path from the west region.
    always_ff @(posedge clk) begin
        reset_out_n <= reset_in_n;
        rst_n <= reset_out_n;
        cmd_slot <= in_cmd_slot;
    end

    // Only the beats of this bank's slice are loaded, so the other three
    // banks' registers hold still.
    always_ff @(posedge clk) begin
        if (own_beat) begin
            wr_slice <= in_wr_slice;
            wr_slot <= in_wr_slot;
            wr_data <= in_wr_data;
        end
    end

endmodule
