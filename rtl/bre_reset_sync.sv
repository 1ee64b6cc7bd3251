// Two-flop reset synchronizer without asynchronous clear, bypassed in test mode.
module bre_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic pin_rst_n,
    output logic sync_rst_n
);

    logic meta_q;
    logic sync_q;

    // Both edges of the pin are synchronized, so assertion is also delayed by two cycles.
    always_ff @(posedge clk) begin
        meta_q <= pin_rst_n;
        sync_q <= meta_q;
    end

    assign sync_rst_n = test_mode ? pin_rst_n : sync_q;

endmodule
