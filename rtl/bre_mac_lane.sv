// Complex multiply-accumulate lane with its own twiddle generator.
module bre_mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // next issued port
    input  logic               load,
    input  logic               first,
    input  logic               row,
    input  logic               zoom,
    input  logic [5:0]         beam,           // bit 5 set past the last beam
    input  logic               slice_row,
    input  logic [5:0]         peak0_h,
    input  logic [5:0]         peak0_v,
    input  logic [5:0]         peak1_h,
    input  logic [5:0]         peak1_v,

    // first select level, in the issue cycle
    input  logic [3:0][31:0]   quarter_sample,
    input  logic [1:0]         quarter_index,

    // product stage
    input  logic               product_first,
    input  logic               product_last,

    // drain chain towards lane 0
    input  logic               shift,
    input  logic [35:0]        shift_re,
    input  logic [35:0]        shift_im,

    output logic [35:0]        sum_re,
    output logic [35:0]        sum_im
);

    logic [31:0] sample;
    logic signed [15:0] sample_re;
    logic signed [15:0] sample_im;
    logic        active;
    logic        active_issue;
    logic        active_select;
    logic        active_multiply;
    logic        active_product;
    logic        lane_enable;
    logic        lane_clk;

    logic [5:0]  phase;
    logic signed [15:0] table_re;
    logic signed [15:0] table_im;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;

    logic signed [7:0]  twiddle_re_high;
    logic signed [8:0]  twiddle_re_low;   // unsigned byte, positive
    logic signed [7:0]  twiddle_im_high;
    logic signed [8:0]  twiddle_im_low;

    logic signed [23:0] partial_rr_high;  // sample_re * twiddle_re
    logic signed [23:0] partial_rr_low;
    logic signed [23:0] partial_ii_high;  // sample_im * twiddle_im
    logic signed [23:0] partial_ii_low;
    logic signed [23:0] partial_ri_high;  // sample_re * twiddle_im
    logic signed [23:0] partial_ri_low;
    logic signed [23:0] partial_ir_high;  // sample_im * twiddle_re
    logic signed [23:0] partial_ir_low;
    logic signed [31:0] product_re;
    logic signed [31:0] product_im;

    logic signed [35:0] accumulator_re;
    logic signed [35:0] accumulator_im;
    logic signed [35:0] total_re;
    logic signed [35:0] total_im;

    // The low 12 bits are unused while partials are truncated. They are kept so that
    // rounding can be added to the output stage without new flops.
    (* keep *) logic [35:0] held_re;
    (* keep *) logic [35:0] held_im;

    // LANE CLOCK
    assign active = load & ~beam[5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_issue    <= 1'b0;
            active_select   <= 1'b0;
            active_multiply <= 1'b0;
            active_product  <= 1'b0;
        end else begin
            active_issue    <= active;
            active_select   <= active_issue;
            active_multiply <= active_select;
            active_product  <= active_multiply;
        end
    end

    assign lane_enable = active | active_issue | active_select | active_multiply | active_product | shift;

    bre_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gclk        (lane_clk)
    );

    // TWIDDLE
    bre_twiddle_gen u_twiddle_gen (
        .clk       (lane_clk),
        .first     (first),
        .row       (row),
        .zoom      (zoom),
        .beam      (beam[4:0]),
        .slice_row (slice_row),
        .peak0_h   (peak0_h),
        .peak0_v   (peak0_v),
        .peak1_h   (peak1_h),
        .peak1_v   (peak1_v),
        .phase     (phase)
    );

    bre_twiddle_table u_twiddle_table (
        .phase      (phase),
        .twiddle_re (table_re),
        .twiddle_im (table_im)
    );

    always_ff @(posedge lane_clk) begin
        twiddle_re <= table_re;
        twiddle_im <= table_im;
    end

    // SECOND SELECT LEVEL
    // Each lane registers its own copy of the selected port behind its own
    // clock gate. A shared register would fan out to every multiplier of the
    // slice, and synthesis merges equal registers on one clock.
    always_ff @(posedge lane_clk) begin
        sample <= quarter_sample[quarter_index];
    end

    assign sample_re = sample[15:0];
    assign sample_im = sample[31:16];

    // MULTIPLIER, FIRST STAGE
    // A full 16 x 16 product does not fit in one cycle, so each twiddle is split into
    // its signed high byte and unsigned low byte and the two 16 x 8 products are
    // registered apart. Every 16 x 8 product fits in 24 bits.
    assign twiddle_re_high = twiddle_re[15:8];
    assign twiddle_re_low  = {1'b0, twiddle_re[7:0]};
    assign twiddle_im_high = twiddle_im[15:8];
    assign twiddle_im_low  = {1'b0, twiddle_im[7:0]};

    always_ff @(posedge lane_clk) begin
        partial_rr_high <= sample_re * twiddle_re_high;
        partial_rr_low  <= sample_re * twiddle_re_low;
        partial_ii_high <= sample_im * twiddle_im_high;
        partial_ii_low  <= sample_im * twiddle_im_low;
        partial_ri_high <= sample_re * twiddle_im_high;
        partial_ri_low  <= sample_re * twiddle_im_low;
        partial_ir_high <= sample_im * twiddle_re_high;
        partial_ir_low  <= sample_im * twiddle_re_low;
    end

    // MULTIPLIER, SECOND STAGE
    // Twiddle magnitudes are at most 32767, so both components fit in 32 bits.
    always_ff @(posedge lane_clk) begin
        product_re <= (partial_rr_high <<< 8) + partial_rr_low - (partial_ii_high <<< 8) - partial_ii_low;
        product_im <= (partial_ri_high <<< 8) + partial_ri_low + (partial_ir_high <<< 8) + partial_ir_low;
    end

    // ACCUMULATOR
    assign total_re = accumulator_re + product_re;
    assign total_im = accumulator_im + product_im;

    always_ff @(posedge lane_clk) begin
        if (product_first) begin
            accumulator_re <= product_re;
            accumulator_im <= product_im;
        end else begin
            accumulator_re <= total_re;
            accumulator_im <= total_im;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (active_product & product_last) begin
            held_re <= total_re;
            held_im <= total_im;
        end else if (shift) begin
            held_re <= shift_re;
            held_im <= shift_im;
        end
    end

    assign sum_re = held_re;
    assign sum_im = held_im;

endmodule
