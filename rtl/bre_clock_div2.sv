// Divide-by-two AXI4-Lite clock made by gating clk every other cycle.
module bre_clock_div2 (
    input  logic clk,
    input  logic test_mode,
    input  logic core_rst_n,   // clk-domain synchronized
    input  logic axil_rst_n,   // clk-domain synchronized
    output logic axil_clk,
    output logic axil_phase
);

    logic hold_open;
    logic enable_q;

    // While both domains are in reset the gate stays open, so the AXI4-Lite
    // registers still see edges and take their synchronous reset.
    assign hold_open = test_mode | (!core_rst_n & !axil_rst_n);

    always_ff @(posedge clk) begin
        enable_q <= hold_open | !enable_q;
    end

    bre_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (test_mode),
        .gclk        (axil_clk)
    );

    // The gate passes the edge that ends each cycle in which enable_q is 1.
    assign axil_phase = enable_q;

endmodule
