// Two strongest coarse beams and their zoom starts.
module bre_search_peaks (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        power_valid,
    input  logic        power_zoom,
    input  logic [4:0]  power_beam,
    input  logic [30:0] power,
    output logic        peak_valid,
    output logic [4:0]  peak0_beam,
    output logic [4:0]  peak1_beam,
    output logic        zoom_valid,
    output logic [2:0]  zoom_peak0_h,
    output logic [1:0]  zoom_peak0_v,
    output logic [2:0]  zoom_peak1_h,
    output logic [1:0]  zoom_peak1_v
);

    // TOP TWO
    // Beams arrive in increasing order, so a later beam of equal power never
    // displaces an earlier one and only a strictly larger power wins.
    logic [30:0] top0_power;
    logic [4:0]  top0_beam;
    logic [30:0] top1_power;
    logic [4:0]  top1_beam;
    logic        coarse;
    logic        above_top0;
    logic        above_top1;
    logic        coarse_done;

    assign coarse = power_valid && !power_zoom;
    assign above_top0 = power > top0_power;
    assign above_top1 = power > top1_power;

    always_ff @(posedge clk) begin
        if (coarse) begin
            if (power_beam == 5'd0) begin
                top0_power <= power;
                top0_beam <= power_beam;
            end else if (above_top0) begin
                top0_power <= power;
                top0_beam <= power_beam;
                top1_power <= top0_power;
                top1_beam <= top0_beam;
            end else if (above_top1 || power_beam == 5'd1) begin
                top1_power <= power;
                top1_beam <= power_beam;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coarse_done <= 1'b0;
        end else begin
            coarse_done <= coarse && power_beam == 5'd31;
        end
    end

    // PEAK REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= coarse_done;
        end
    end

    always_ff @(posedge clk) begin
        if (coarse_done) begin
            peak0_beam <= top0_beam;
            peak1_beam <= top1_beam;
        end
    end

    // ZOOM OUTPUT
    // H0 = 8h - 3 and V0 = 16v - 6 modulo 64 reduce to a decrement of h or v
    // above a constant low part.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            zoom_valid <= 1'b0;
        end else begin
            zoom_valid <= peak_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (peak_valid) begin
            zoom_peak0_h <= peak0_beam[2:0] - 3'd1;
            zoom_peak0_v <= peak0_beam[4:3] - 2'd1;
            zoom_peak1_h <= peak1_beam[2:0] - 3'd1;
            zoom_peak1_v <= peak1_beam[4:3] - 2'd1;
        end
    end

endmodule
