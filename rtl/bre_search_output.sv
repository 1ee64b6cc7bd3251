// Result stream of finished records, header beat first.
module bre_search_output (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              record_done,
    input  logic [7:0]        record_done_slot,
    output logic [7:0]        header_slot,
    input  logic              header_match,
    input  logic [4:0]        header_peak0,
    input  logic [4:0]        header_peak1,
    input  logic              header_flag,
    input  logic              write_valid,
    input  logic [1:0]        write_bank,
    output logic [3:0]        read_enable,
    output logic [7:0]        read_slot,
    input  logic [3:0][127:0] read_data,
    output logic              res_valid,
    input  logic              res_ready,
    output logic              res_last,
    output logic [127:0]      res_data
);

    // BEAT SPACE
    // A read is issued only when the output register, the two skid entries and
    // the beat in flight leave room, without looking at res_ready, so that
    // res_ready reaches no SRAM pin.
    logic       arrive_valid;
    logic [2:0] arrive_beat;
    logic [1:0] skid_count;
    logic [2:0] occupancy;
    logic       space;

    assign occupancy = {2'b0, res_valid} + {1'b0, skid_count} + {2'b0, arrive_valid};
    assign space = occupancy <= 3'd2;

    // READ SEQUENCE
    // Records are started in the order in which they finished. Successive
    // records use successive slots, and the slot is taken from the finishing
    // record whenever no other record is waiting.
    logic [8:0] record_count;
    logic [2:0] read_beat;
    logic [1:0] read_bank;
    logic       bank_busy;
    logic       start;
    logic       power_read;
    logic       issue;

    assign read_bank = read_beat[1:0] - 2'd1;
    assign bank_busy = write_valid && write_bank == read_bank;
    assign start = read_beat == 3'd0 && record_count != 9'd0 && header_match && space;
    assign power_read = read_beat != 3'd0 && space && !bank_busy;
    assign issue = start || power_read;

    for (genvar bank = 0; bank < 4; bank++) begin : gen_read_enable
        assign read_enable[bank] = power_read && read_bank == bank;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_count <= '0;
        end else begin
            record_count <= record_count + {8'b0, record_done} - {8'b0, start};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_slot <= '0;
        end else if (record_done && record_count == {8'b0, start}) begin
            header_slot <= record_done_slot;
        end else if (start) begin
            header_slot <= header_slot + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_slot <= header_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_beat <= '0;
        end else if (issue) begin
            if (read_beat == 3'd4) begin
                read_beat <= '0;
            end else begin
                read_beat <= read_beat + 3'd1;
            end
        end
    end

    // ARRIVING BEAT
    // SRAM data is valid only in the cycle after its read, so every beat is
    // taken into the output register or the skid buffer in that cycle.
    logic [127:0] header_word;
    logic [127:0] arrive_data;
    logic         arrive_last;

    assign header_word = {96'b0, read_slot, 7'b0, header_flag, 3'b0, header_peak1, 3'b0, header_peak0};
    assign arrive_data = arrive_beat == 3'd0 ? header_word : read_data[arrive_beat[1:0] - 2'd1];
    assign arrive_last = arrive_beat == 3'd4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        arrive_beat <= read_beat;
    end

    // SKID BUFFER
    logic         output_load;
    logic         bypass;
    logic         skid_push;
    logic         skid_pop;
    logic         skid_write_pointer;
    logic         skid_read_pointer;
    logic [127:0] skid_data [2];
    logic [1:0]   skid_last;

    assign output_load = !res_valid || res_ready;
    assign bypass = arrive_valid && skid_count == 2'd0 && output_load;
    assign skid_push = arrive_valid && !bypass;
    assign skid_pop = output_load && skid_count != 2'd0;

    always_ff @(posedge clk) begin
        if (skid_push) begin
            skid_data[skid_write_pointer] <= arrive_data;
            skid_last[skid_write_pointer] <= arrive_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= '0;
            skid_write_pointer <= 1'b0;
            skid_read_pointer <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            skid_write_pointer <= skid_write_pointer ^ skid_push;
            skid_read_pointer <= skid_read_pointer ^ skid_pop;
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else if (output_load) begin
            res_valid <= arrive_valid || skid_count != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_last <= 1'b0;
        end else if (skid_pop) begin
            res_last <= skid_last[skid_read_pointer];
        end else if (bypass) begin
            res_last <= arrive_last;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            res_data <= skid_data[skid_read_pointer];
        end else if (bypass) begin
            res_data <= arrive_data;
        end
    end

endmodule
