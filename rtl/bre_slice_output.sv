// Partial-sum output register, fed one lane per cycle after each round.
module bre_slice_output #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   round_done,
    input  logic                   round_zoom,
    input  logic [4:0]             round_base,
    input  logic [35:0]            head_re,   // lane 0 of the drain chain
    input  logic [35:0]            head_im,
    output logic                   shift,

    output logic                   part_valid,
    output logic                   part_zoom,
    output logic [4:0]             part_beam,
    output logic [23:0]            part_re,
    output logic [23:0]            part_im
);

    logic        drain_valid;
    logic        drain_zoom;
    logic [1:0]  drain_lane;
    logic [4:0]  drain_beam;
    logic        drain_last;

    // LANE SEQUENCE
    assign drain_last = (drain_lane == 2'(LANES - 1)) | (drain_beam == 5'd31);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_zoom  <= 1'b0;
            drain_lane  <= 2'd0;
            drain_beam  <= 5'd0;
        end else if (round_done) begin
            drain_valid <= 1'b1;
            drain_zoom  <= round_zoom;
            drain_lane  <= 2'd0;
            drain_beam  <= round_base;
        end else if (drain_valid) begin
            if (drain_last) begin
                drain_valid <= 1'b0;
            end else begin
                drain_lane <= drain_lane + 2'd1;
                drain_beam <= drain_beam + 5'd1;
            end
        end
    end

    // OUTPUT REGISTER
    // This stage holds only the bit select of lane 0's sum, because the
    // rounding revision adds about 350 ps here.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            part_zoom  <= 1'b0;
            part_beam  <= 5'd0;
        end else begin
            part_valid <= drain_valid;
            part_zoom  <= drain_zoom;
            part_beam  <= drain_beam;
        end
    end

    // The lanes' holding registers shift towards lane 0 while the round
    // drains, so this stage holds no select at all.
    assign shift = drain_valid & !drain_last;

    always_ff @(posedge clk) begin
        part_re <= head_re[35:12];
        part_im <= head_im[35:12];
    end

endmodule
