// Behavioural stand-ins for the kit cells that the RTL instantiates, for the project's own simulations.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module BUFx2_ASAP7_75t_R (
    input  logic A,
    output logic Y
);

    assign Y = A;

endmodule

module AND2x2_ASAP7_75t_R (
    input  logic A,
    input  logic B,
    output logic Y
);

    assign Y = A & B;

endmodule

module TIELOx1_ASAP7_75t_R (
    output logic L
);

    assign L = 1'b0;

endmodule

// The kit's own model ORs new data into the old word, so slot reuse needs plain writes.
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] mem [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
