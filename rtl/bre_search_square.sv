// Square of a 16-bit signed value as three registered terms.
module bre_search_square (
    input  logic               clk,
    input  logic signed [15:0] value,
    output logic        [30:0] term_bytes,
    output logic        [30:0] term_high,
    output logic        [30:0] term_low
);

    // PRODUCTS
    // value = high * 256 + middle * 16 + low with high signed, so
    // value^2 = high^2 * 2^16 + low_byte^2 + high * middle * 2^13 + high * low * 2^9.
    // Nibble products keep this stage short, and the terms are added in the next.
    logic signed [7:0]  high_byte;
    logic signed [4:0]  middle_nibble;
    logic signed [4:0]  low_nibble;
    logic signed [15:0] high_square;
    logic        [15:0] low_square;
    logic signed [12:0] middle_product;
    logic signed [12:0] low_product;

    assign high_byte = value[15:8];
    assign middle_nibble = {1'b0, value[7:4]};
    assign low_nibble = {1'b0, value[3:0]};
    assign high_square = high_byte * high_byte;
    assign low_square = value[7:0] * value[7:0];
    assign middle_product = high_byte * middle_nibble;
    assign low_product = high_byte * low_nibble;

    logic [14:0] high_square_q;
    logic [15:0] low_square_q;
    logic [12:0] middle_product_q;
    logic [12:0] low_product_q;

    always_ff @(posedge clk) begin
        high_square_q <= high_square[14:0];
        low_square_q <= low_square;
        middle_product_q <= middle_product;
        low_product_q <= low_product;
    end

    // ALIGNED TERMS
    // The two squares do not overlap, so they share one term.
    assign term_bytes = {high_square_q, low_square_q};
    assign term_high = {{5{middle_product_q[12]}}, middle_product_q, 13'b0};
    assign term_low = {{9{low_product_q[12]}}, low_product_q, 9'b0};

endmodule
