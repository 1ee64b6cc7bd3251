// Registered result output stage with a skid buffer.
module bre_top_result_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ports_live,    // no stage of the core reset is asserted
    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_last,
    input  logic [127:0] in_data,
    output logic         res_valid,
    input  logic         res_ready,
    output logic         res_last,
    output logic [127:0] res_data,
    output logic         record_sent
);

    // SKID BUFFER

    logic         valid_q;
    logic         last_q;
    logic         skid_valid_q;
    logic         skid_last_q;
    logic [127:0] skid_data_q;
    logic         accept;
    logic         out_free;

    assign in_ready = !skid_valid_q;
    assign accept = in_valid & !skid_valid_q;
    assign res_valid = valid_q & ports_live;

    // The search's last flag is unknown until its own reset has acted, which
    // is at the same edge as this stage's, so the port shows it only with
    // valid.
    assign res_last = last_q & res_valid;

    assign out_free = !res_valid | res_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_free) begin
            valid_q <= skid_valid_q | accept;
            skid_valid_q <= 1'b0;
        end else if (accept) begin
            skid_valid_q <= 1'b1;
        end
    end

    // Bit 16 of the header is the peak-rule flag. It passes through these
    // registers like any other bit and must not be tied off.
    always_ff @(posedge clk) begin
        if (!skid_valid_q) begin
            skid_last_q <= in_last;
            skid_data_q <= in_data;
        end
        if (out_free) begin
            last_q <= skid_valid_q ? skid_last_q : in_last;
            res_data <= skid_valid_q ? skid_data_q : in_data;
        end
    end

    // RECORD COUNT

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_sent <= 1'b0;
        end else begin
            record_sent <= res_valid & res_ready & res_last;
        end
    end

endmodule
