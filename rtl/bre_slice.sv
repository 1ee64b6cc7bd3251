// Antenna-group slice: stores 16 ports of each snapshot and forms their partial beam sums.
module bre_slice #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [1:0]   slice_id,

    input  logic         wr_valid,
    input  logic [1:0]   wr_slice,
    input  logic [7:0]   wr_slot,
    input  logic [511:0] wr_data,

    input  logic         cmd_valid,
    input  logic [7:0]   cmd_slot,

    input  logic         zoom_valid,
    input  logic [2:0]   zoom_peak0_h,  // zoom start bits 5:3 in H
    input  logic [1:0]   zoom_peak0_v,  // zoom start bits 5:4 in V
    input  logic [2:0]   zoom_peak1_h,
    input  logic [1:0]   zoom_peak1_v,

    output logic         part_valid,
    output logic         part_zoom,
    output logic [4:0]   part_beam,
    output logic [23:0]  part_re,
    output logic [23:0]  part_im
);

    logic                   capture;
    logic [3:0]             read;
    logic [7:0]             read_slot;
    logic [3:0][31:0]       quarter_sample;

    logic                   zoom_start;
    logic [5:0]             peak0_h;
    logic [5:0]             peak0_v;
    logic [5:0]             peak1_h;
    logic [5:0]             peak1_v;

    logic                   next_valid;
    logic                   next_first;
    logic                   next_row;
    logic                   next_zoom;
    logic [4:0]             next_base;
    logic [3:0]             issue_port;
    logic                   product_valid;
    logic                   product_first;
    logic                   product_last;
    logic                   product_zoom;
    logic [4:0]             product_base;

    logic                   drain_shift;
    logic [LANES-1:0][35:0] sum_re;
    logic [LANES-1:0][35:0] sum_im;

    logic                   turnaround_open;
    logic [4:0]             turnaround_cycles;
    logic                   turnaround_armed = 1'b0;   // a reset has been seen

    // Scan chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // SNAPSHOT STORE
    assign capture = wr_valid & (wr_slice == slice_id);

    for (genvar m = 0; m < 4; m++) begin : g_quarter
        bre_slice_quarter u_quarter (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (scan_en),
            .capture     (capture),
            .write_slot  (wr_slot),
            .write_data  (wr_data[128*m +: 128]),
            .read        (read[m]),
            .read_slot   (read_slot),
            .port        (issue_port[1:0]),
            .sample      (quarter_sample[m])
        );
    end

    // ZOOM INPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            zoom_start <= 1'b0;
        end else begin
            zoom_start <= zoom_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (zoom_valid) begin
            peak0_h <= {zoom_peak0_h, 3'b101};
            peak0_v <= {zoom_peak0_v, 4'b1010};
            peak1_h <= {zoom_peak1_h, 3'b101};
            peak1_v <= {zoom_peak1_v, 4'b1010};
        end
    end

    // SEQUENCER
    bre_slice_control #(
        .LANES (LANES)
    ) u_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .cmd_valid     (cmd_valid),
        .cmd_slot      (cmd_slot),
        .zoom_valid    (zoom_start),
        .read          (read),
        .read_slot     (read_slot),
        .next_valid    (next_valid),
        .next_first    (next_first),
        .next_row      (next_row),
        .next_zoom     (next_zoom),
        .next_base     (next_base),
        .issue_port    (issue_port),
        .product_valid (product_valid),
        .product_first (product_first),
        .product_last  (product_last),
        .product_zoom  (product_zoom),
        .product_base  (product_base)
    );

    // LANES
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam bit HAS_NEXT = l + 1 < LANES;   // a later lane feeds this one in the drain

        bre_mac_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .test_enable   (scan_en),
            .load          (next_valid),
            .first         (next_first),
            .row           (next_row),
            .zoom          (next_zoom),
            .beam          (6'(next_base) + 6'(l)),
            .slice_row     (slice_id[0]),
            .peak0_h       (peak0_h),
            .peak0_v       (peak0_v),
            .peak1_h       (peak1_h),
            .peak1_v       (peak1_v),
            .quarter_sample (quarter_sample),
            .quarter_index  (issue_port[3:2]),
            .product_first (product_first),
            .product_last  (product_last),
            .shift         (drain_shift),
            .shift_re      (HAS_NEXT ? sum_re[(l + 1) % LANES] : 36'd0),
            .shift_im      (HAS_NEXT ? sum_im[(l + 1) % LANES] : 36'd0),
            .sum_re        (sum_re[l]),
            .sum_im        (sum_im[l])
        );
    end

    // PARTIAL OUTPUT
    bre_slice_output #(
        .LANES (LANES)
    ) u_output (
        .clk        (clk),
        .rst_n      (rst_n),
        .round_done (product_valid & product_last),
        .round_zoom (product_zoom),
        .round_base (product_base),
        .head_re    (sum_re[0]),
        .head_im    (sum_im[0]),
        .shift      (drain_shift),
        .part_valid (part_valid),
        .part_zoom  (part_zoom),
        .part_beam  (part_beam),
        .part_re    (part_re),
        .part_im    (part_im)
    );

    // TURNAROUND CHECK
    // Counts from the cycle in which coarse beam 31 is in the output register to the
    // cycle in which the first zoom product is registered.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turnaround_open   <= 1'b0;
            turnaround_cycles <= 5'd0;
        end else if (part_valid && !part_zoom && part_beam == 5'd31) begin
            turnaround_open   <= 1'b1;
            turnaround_cycles <= 5'd1;
        end else if (turnaround_open && product_valid && product_zoom && product_first && product_base == 5'd0) begin
            turnaround_open <= 1'b0;
        end else if (turnaround_open && turnaround_cycles != 5'd31) begin
            turnaround_cycles <= turnaround_cycles + 5'd1;
        end
    end

    // The check waits for the first reset, because a random power-up state can
    // hold rst_n high with an open count before the reset reaches the slice.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turnaround_armed <= 1'b1;
        end
        if (turnaround_armed && rst_n && turnaround_open) begin
            assert (turnaround_cycles <= 5'd18);
        end
    end

endmodule
