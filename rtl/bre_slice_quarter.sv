// One snapshot SRAM of a slice with its write holding register and operand quarter.
module bre_slice_quarter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         capture,
    input  logic [7:0]   write_slot,
    input  logic [127:0] write_data,

    input  logic         read,
    input  logic [7:0]   read_slot,

    input  logic [1:0]   port,
    output logic [31:0]  sample
);

    logic         write_pending;
    logic [7:0]   held_slot;
    logic [127:0] held_data;
    logic         write;

    logic [127:0] read_data;
    logic         read_done;
    logic         operand_clk;
    logic [127:0] operand;

    // WRITE HOLDING REGISTER
    assign write = write_pending & ~read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (capture) begin
            write_pending <= 1'b1;
        end else if (write) begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            held_slot <= write_slot;
            held_data <= write_data;
        end
    end

    // Beats to one slice come at least four cycles apart, so a held beat always
    // leaves before the next one arrives.
    // The check waits for the first reset, as a random power-up state can
    // show both before the reset arrives.
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_armed <= 1'b1;
        end
        if (check_armed && rst_n) begin
            assert (!(capture && write_pending));
        end
    end

    // SRAM
    bre_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (read | write),
        .we    (write),
        .addr  (read ? read_slot : held_slot),
        .wdata (held_data),
        .rdata (read_data)
    );

    // OPERAND QUARTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read;
        end
    end

    bre_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gclk        (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand <= read_data;
    end

    // FIRST SELECT LEVEL
    assign sample = operand[32*port +: 32];

endmodule
