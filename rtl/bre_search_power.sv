// Beam power from the two polarization sums, three stages deep.
module bre_search_power (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sum_valid,
    input  logic               sum_zoom,
    input  logic        [4:0]  sum_beam,
    input  logic signed [15:0] sum_re0,
    input  logic signed [15:0] sum_im0,
    input  logic signed [15:0] sum_re1,
    input  logic signed [15:0] sum_im1,
    output logic               power_valid,
    output logic               power_zoom,
    output logic        [4:0]  power_beam,
    output logic        [30:0] power
);

    // SQUARE TERMS
    logic [11:0][30:0] terms;

    bre_search_square u_square_re0 (
        .clk        (clk),
        .value      (sum_re0),
        .term_bytes (terms[0]),
        .term_high  (terms[1]),
        .term_low   (terms[2])
    );

    bre_search_square u_square_im0 (
        .clk        (clk),
        .value      (sum_im0),
        .term_bytes (terms[3]),
        .term_high  (terms[4]),
        .term_low   (terms[5])
    );

    bre_search_square u_square_re1 (
        .clk        (clk),
        .value      (sum_re1),
        .term_bytes (terms[6]),
        .term_high  (terms[7]),
        .term_low   (terms[8])
    );

    bre_search_square u_square_im1 (
        .clk        (clk),
        .value      (sum_im1),
        .term_bytes (terms[9]),
        .term_high  (terms[10]),
        .term_low   (terms[11])
    );

    // CONTROL DELAY
    logic [1:0]      stage_valid;
    logic [1:0]      stage_zoom;
    logic [1:0][4:0] stage_beam;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            power_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[0], sum_valid};
            power_valid <= stage_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        stage_zoom <= {stage_zoom[0], sum_zoom};
        stage_beam <= {stage_beam[0], sum_beam};
        power_zoom <= stage_zoom[1];
        power_beam <= stage_beam[1];
    end

    // CARRY-SAVE TREE
    // Five levels of full adders take the twelve terms to a sum and a carry.
    // Every true sum stays below 2^31, so carries out of bit 30 are dropped.
    function automatic logic [1:0][30:0] compress(input logic [30:0] first, input logic [30:0] second,
                                                  input logic [30:0] third);
        logic [30:0] sum;
        logic [30:0] carry;
        sum = first ^ second ^ third;
        carry = {(first[29:0] & second[29:0]) | (first[29:0] & third[29:0]) | (second[29:0] & third[29:0]), 1'b0};
        return {carry, sum};
    endfunction

    logic [7:0][30:0] level1;
    logic [5:0][30:0] level2;
    logic [3:0][30:0] level3;
    logic [2:0][30:0] level4;
    logic [1:0][30:0] level5;

    assign level1[1:0] = compress(terms[0], terms[1], terms[2]);
    assign level1[3:2] = compress(terms[3], terms[4], terms[5]);
    assign level1[5:4] = compress(terms[6], terms[7], terms[8]);
    assign level1[7:6] = compress(terms[9], terms[10], terms[11]);
    assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
    assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
    assign level2[5:4] = level1[7:6];
    assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
    assign level3[3:2] = compress(level2[3], level2[4], level2[5]);
    assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];
    assign level5 = compress(level4[0], level4[1], level4[2]);

    logic [30:0] partial_sum;
    logic [30:0] partial_carry;

    always_ff @(posedge clk) begin
        partial_sum <= level5[0];
        partial_carry <= level5[1];
    end

    // POWER SUM
    always_ff @(posedge clk) begin
        power <= partial_sum + partial_carry;
    end

endmodule
