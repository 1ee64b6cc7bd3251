module bre_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic [1:0]   slice_id,
    input  logic         wr_valid,
    input  logic [1:0]   wr_slice,
    input  logic [7:0]   wr_slot,
    input  logic [511:0] wr_data,
    input  logic         cmd_valid,
    input  logic [7:0]   cmd_slot,
    input  logic         zoom_valid,
    input  logic [2:0]   zoom_peak0_h,
    input  logic [1:0]   zoom_peak0_v,
    input  logic [2:0]   zoom_peak1_h,
    input  logic [1:0]   zoom_peak1_v,
    output logic         part_valid,
    output logic         part_zoom,
    output logic [4:0]   part_beam,
    output logic [23:0]  part_re,
    output logic [23:0]  part_im
);

    typedef enum logic [2:0] {IDLE, READ, COARSE, TURN, ZOOM} state_t;

    logic         rst_q;
    logic [511:0] memory [256];
    logic         hold_valid;
    logic [7:0]   hold_slot;
    logic [511:0] hold_data;
    longint       cycle;
    longint       last_write;
    logic         cmd_q;
    logic [7:0]   cmd_slot_q;
    logic         zoom_q;
    logic [23:0]  zoom_start_q;
    logic         waiting;
    logic [7:0]   waiting_slot;
    state_t       state;
    logic [5:0]   count;
    logic [23:0]  checksum;
    logic [23:0]  zoom_start;
    logic         read_now;

    assign scan_out = 8'd0;

    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        // the reset pipeline holds random values for its first few cycles
        if (!rst_q && $time > 8) begin
            reset_seen <= 1'b1;
        end
    end
    assign read_now = state == READ;

    function automatic logic [23:0] fold(input logic [511:0] data);
        logic [23:0] sum;
        sum = 24'd0;
        for (int i = 0; i < 16; i++) begin
            sum = {sum[22:0], sum[23]} ^ data[32*i +: 24] ^ {16'd0, data[32*i+24 +: 8]};
        end
        return sum;
    endfunction

    always @(posedge clk) begin
        rst_q <= rst_n;
        cycle <= cycle + 1;
        cmd_q <= cmd_valid;
        cmd_slot_q <= cmd_slot;
        zoom_q <= zoom_valid;
        zoom_start_q <= {14'd0, zoom_peak0_h, zoom_peak0_v, zoom_peak1_h, zoom_peak1_v};
        if (!rst_q || !reset_seen) begin
            hold_valid <= 1'b0;
            last_write <= -100;
            waiting <= 1'b0;
            state <= IDLE;
            part_valid <= 1'b0;
            cmd_q <= 1'b0;
            zoom_q <= 1'b0;
        end else begin
            // write holding register, reads first
            if (hold_valid & !read_now) begin
                memory[hold_slot] <= hold_data;
                hold_valid <= 1'b0;
            end
            if (wr_valid && wr_slice == slice_id) begin
                if (hold_valid & read_now) begin
                    $error("slice %0d: beat overruns the holding register", slice_id);
                end
                if (cycle - last_write < 4) begin
                    $error("slice %0d: beats %0d cycles apart", slice_id, cycle - last_write);
                end
                last_write <= cycle;
                hold_valid <= 1'b1;
                hold_slot <= wr_slot;
                hold_data <= wr_data;
            end

            // command queue of one
            if (cmd_q) begin
                if (waiting && state != READ) begin
                    $error("slice %0d: start command with one already waiting", slice_id);
                end
                waiting <= 1'b1;
                waiting_slot <= cmd_slot_q;
            end

            part_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (waiting) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (hold_valid && hold_slot == waiting_slot) begin
                        $error("slice %0d: slot %0d read before its beat was written", slice_id, waiting_slot);
                    end
                    checksum <= fold(memory[waiting_slot]);
                    if (!cmd_q) begin
                        waiting <= 1'b0;
                    end
                    count <= 6'd0;
                    state <= COARSE;
                end
                COARSE: begin
                    part_valid <= 1'b1;
                    part_zoom <= 1'b0;
                    part_beam <= count[4:0];
                    part_re <= checksum + {19'd0, count[4:0]};
                    part_im <= {16'd0, slice_id, count[4:0], 1'b0};
                    count <= count + 6'd1;
                    if (count == 6'd31) begin
                        state <= TURN;
                    end
                end
                TURN: begin
                    if (zoom_q) begin
                        zoom_start <= zoom_start_q;
                        count <= 6'd0;
                        state <= ZOOM;
                    end
                end
                default: begin
                    part_valid <= 1'b1;
                    part_zoom <= 1'b1;
                    part_beam <= count[4:0];
                    part_re <= checksum ^ zoom_start;
                    part_im <= {19'd0, count[4:0]};
                    count <= count + 6'd1;
                    if (count == 6'd31) begin
                        state <= waiting | cmd_q ? READ : IDLE;
                    end
                end
            endcase
        end
    end

endmodule
