// Phase accumulator that walks one beam across the 16 ports of a slice.
module bre_twiddle_gen (
    input  logic       clk,
    input  logic       first,        // next port is 0, take the new beam
    input  logic       row,          // next port is 8, step to the second row
    input  logic       zoom,
    input  logic [4:0] beam,
    input  logic       slice_row,    // slice_id[0], the slice's first row is 2 * slice_row
    input  logic [5:0] peak0_h,
    input  logic [5:0] peak0_v,
    input  logic [5:0] peak1_h,
    input  logic [5:0] peak1_v,
    output logic [5:0] phase
);

    logic [5:0] coarse_h;
    logic [5:0] coarse_v;
    logic [5:0] peak_h;
    logic [5:0] peak_v;
    logic [5:0] zoom_h;
    logic [5:0] zoom_v;
    logic [5:0] step_h;
    logic [5:0] step_v;
    logic [5:0] start_phase;

    logic [5:0] beam_h;
    logic [5:0] beam_v;
    logic [5:0] row_phase;

    // BEAM STEPS
    assign coarse_h = {beam[2:0], 3'b000};
    assign coarse_v = {beam[4:3], 4'b0000};

    assign peak_h = beam[4] ? peak1_h : peak0_h;
    assign peak_v = beam[4] ? peak1_v : peak0_v;
    assign zoom_h = peak_h + {3'b000, beam[1:0], 1'b0};
    assign zoom_v = peak_v + {2'b00, beam[3:2], 2'b00};

    assign step_h = zoom ? zoom_h : coarse_h;
    assign step_v = zoom ? zoom_v : coarse_v;

    // Port 0 sits on row 0 or row 2, so its phase is 0 or 2V.
    assign start_phase = slice_row ? {step_v[4:0], 1'b0} : 6'd0;

    // PHASE ACCUMULATOR
    always_ff @(posedge clk) begin
        if (first) begin
            beam_h    <= step_h;
            beam_v    <= step_v;
            row_phase <= start_phase;
            phase     <= start_phase;
        end else if (row) begin
            phase <= row_phase + beam_v;
        end else begin
            phase <= phase + beam_h;
        end
    end

endmodule
