// Partial-sum output register, fed one lane per cycle after each round.
module bre_slice_output #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   round_done,
    input  logic                   round_zoom,
    input  logic [4:0]             round_base,
    input  logic [LANES-1:0][35:0] sum_re,
    input  logic [LANES-1:0][35:0] sum_im,

    output logic                   part_valid,
    output logic                   part_zoom,
    output logic [4:0]             part_beam,
    output logic [23:0]            part_re,
    output logic [23:0]            part_im
);

    logic        drain_valid;
    logic        drain_zoom;
    logic [1:0]  drain_lane;
    logic [LANES-1:0] drain_pick;   // one-hot copy of drain_lane for the output mux
    logic [4:0]  drain_beam;
    logic        drain_last;
    logic [35:0] lane_re;
    logic [35:0] lane_im;

    // LANE SEQUENCE
    assign drain_last = (drain_lane == 2'(LANES - 1)) | (drain_beam == 5'd31);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_zoom  <= 1'b0;
            drain_lane  <= 2'd0;
            drain_pick  <= '0;
            drain_beam  <= 5'd0;
        end else if (round_done) begin
            drain_valid <= 1'b1;
            drain_zoom  <= round_zoom;
            drain_lane  <= 2'd0;
            drain_pick  <= LANES'(1);
            drain_beam  <= round_base;
        end else if (drain_valid) begin
            if (drain_last) begin
                drain_valid <= 1'b0;
            end else begin
                drain_lane <= drain_lane + 2'd1;
                drain_pick <= drain_pick << 1;
                drain_beam <= drain_beam + 5'd1;
            end
        end
    end

    // OUTPUT REGISTER
    // This stage holds only the lane select and the bit select of the sum, because the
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

    // The one-hot select keeps this stage to a single AND-OR level.
    always_comb begin
        lane_re = '0;
        lane_im = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_re = lane_re | (sum_re[lane] & {36{drain_pick[lane]}});
            lane_im = lane_im | (sum_im[lane] & {36{drain_pick[lane]}});
        end
    end

    always_ff @(posedge clk) begin
        part_re <= lane_re[35:12];
        part_im <= lane_im[35:12];
    end

endmodule
