// Command, round and port sequencer of a slice.
module bre_slice_control #(
    parameter int LANES = 3
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       cmd_valid,
    input  logic [7:0] cmd_slot,
    input  logic       zoom_valid,

    output logic [3:0] read,
    output logic [7:0] read_slot,

    // port issued in the next cycle
    output logic       next_valid,
    output logic       next_first,
    output logic       next_row,
    output logic       next_zoom,
    output logic [4:0] next_base,

    output logic [3:0] issue_port,

    // port in the product register
    output logic       product_valid,
    output logic       product_first,
    output logic       product_last,
    output logic       product_zoom,
    output logic [4:0] product_base
);

    localparam logic [4:0] LAST_BASE = 5'(32 - LANES);

    logic       pending_valid;
    logic [7:0] pending_slot;
    logic       start;
    logic       start_read;
    logic       start_load;
    logic       refill;
    logic       refill_round;
    logic       refill_commit;
    logic       waiting_zoom;

    logic       issue_valid;
    logic       issue_zoom;
    logic [4:0] issue_base;
    logic       last_port;
    logic       last_round;
    logic       phase_end;
    logic [3:0] next_port;

    logic       select_valid;
    logic       select_first;
    logic       select_last;
    logic       select_zoom;
    logic [4:0] select_base;
    logic       multiply_valid;
    logic       multiply_first;
    logic       multiply_last;
    logic       multiply_zoom;
    logic [4:0] multiply_base;

    // WAITING COMMAND
    assign start = pending_valid & ~issue_valid & ~waiting_zoom & ~start_read & ~start_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (cmd_valid) begin
            pending_valid <= 1'b1;
        end else if (start | refill_commit) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            pending_slot <= cmd_slot;
        end
    end

    // SNAPSHOT READS
    // From idle all four SRAMs are read at once. In the last zoom round SRAM m is read
    // in the cycle after port 4m+3 has been selected for the last time.
    assign last_port     = issue_port == 4'd15;
    assign last_round    = issue_base >= LAST_BASE;
    assign phase_end     = issue_valid & last_port & last_round;
    assign refill_round  = issue_valid & issue_zoom & last_round;
    assign refill_commit = refill_round & (issue_port == 4'd3) & pending_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read       <= 4'b0000;
            start_read <= 1'b0;
            start_load <= 1'b0;
            refill     <= 1'b0;
        end else begin
            read[0]    <= start | refill_commit;
            read[1]    <= start | (refill & refill_round & (issue_port == 4'd7));
            read[2]    <= start | (refill & refill_round & (issue_port == 4'd11));
            read[3]    <= start | (refill & refill_round & last_port);
            start_read <= start;
            start_load <= start_read;
            if (refill_commit) begin
                refill <= 1'b1;
            end else if (phase_end) begin
                refill <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start | refill_commit) begin
            read_slot <= pending_slot;
        end
    end

    // ISSUE SEQUENCE
    always_comb begin
        next_valid = 1'b0;
        next_zoom  = issue_zoom;
        next_base  = issue_base;
        if (issue_valid && !last_port) begin
            next_valid = 1'b1;
        end else if (issue_valid && !last_round) begin
            next_valid = 1'b1;
            next_base  = issue_base + 5'(LANES);
        end else if (issue_valid && issue_zoom && refill) begin
            next_valid = 1'b1;
            next_zoom  = 1'b0;
            next_base  = 5'd0;
        end else if (waiting_zoom && zoom_valid) begin
            next_valid = 1'b1;
            next_zoom  = 1'b1;
            next_base  = 5'd0;
        end else if (start_load) begin
            next_valid = 1'b1;
            next_zoom  = 1'b0;
            next_base  = 5'd0;
        end
    end

    assign next_port  = issue_valid ? issue_port + 4'd1 : 4'd0;
    assign next_first = next_port == 4'd0;
    assign next_row   = next_port == 4'd8;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            issue_zoom   <= 1'b0;
            issue_port   <= 4'd0;
            issue_base   <= 5'd0;
            waiting_zoom <= 1'b0;
        end else begin
            issue_valid <= next_valid;
            issue_zoom  <= next_zoom;
            issue_port  <= next_port;
            issue_base  <= next_base;
            if (phase_end && !issue_zoom) begin
                waiting_zoom <= 1'b1;
            end else if (zoom_valid) begin
                waiting_zoom <= 1'b0;
            end
        end
    end

    // STAGE FLAGS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid   <= 1'b0;
            multiply_valid <= 1'b0;
            product_valid  <= 1'b0;
        end else begin
            select_valid   <= issue_valid;
            multiply_valid <= select_valid;
            product_valid  <= multiply_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_first   <= issue_port == 4'd0;
        select_last    <= last_port;
        select_zoom    <= issue_zoom;
        select_base    <= issue_base;
        multiply_first <= select_first;
        multiply_last  <= select_last;
        multiply_zoom  <= select_zoom;
        multiply_base  <= select_base;
        product_first  <= multiply_first;
        product_last   <= multiply_last;
        product_zoom   <= multiply_zoom;
        product_base   <= multiply_base;
    end

endmodule
