// -----------------------------------------------------------------------------
// pvce_pulse_builder.sv    PROGRAM write beats from target and residual
// -----------------------------------------------------------------------------

module pvce_pulse_builder #(
    parameter int LINES = 2,
    localparam int SW = (LINES > 1) ? $clog2(LINES) : 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    link_up,

    // target beats in PROGRAM order
    input  logic                    prog_valid,
    output logic                    prog_pop,
    input  logic [63:0]             prog_target,
    input  logic [SW-1:0]           prog_slot,
    input  logic [3:0]              prog_beat,
    input  logic [7:0]              prog_hit,
    input  logic [47:0]             prog_pos,

    // slot residual store and spare cells
    input  logic [LINES-1:0][591:0] slot_residual,
    input  logic [LINES-1:0]        slot_spare_only,
    input  logic [LINES-1:0][7:0]   slot_spare_data,
    input  logic [LINES-1:0][7:0]   slot_spare_mask,

    // write beats
    output logic                    wr_valid,
    input  logic                    wr_ready,
    output logic [63:0]             wr_data,
    output logic [63:0]             wr_mask
);

    // ------------------------------------------------------------------------
    // Stage A: target beat taken from the fetch buffer
    // ------------------------------------------------------------------------

    logic          a_valid;
    logic [63:0]   a_target;
    logic [SW-1:0] a_slot;
    logic [3:0]    a_beat;
    logic [7:0]    a_hit;
    logic [47:0]   a_pos;
    logic          out_valid;
    logic          advance;

    assign advance  = a_valid & link_up & (~out_valid | wr_ready);
    assign prog_pop = prog_valid & link_up & (~a_valid | advance);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else if (~link_up) begin
            a_valid <= 1'b0;
        end else if (prog_pop) begin
            a_valid <= 1'b1;
        end else if (advance) begin
            a_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (prog_pop) begin
            a_target <= prog_target;
            a_slot   <= prog_slot;
            a_beat   <= prog_beat;
            a_hit    <= prog_hit;
            a_pos    <= prog_pos;
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: data and mask of the write beat
    // ------------------------------------------------------------------------

    logic [591:0] residual;
    logic [63:0]  code_mask;
    logic [63:0]  replaced;
    logic [63:0]  beat_data;
    logic [63:0]  beat_mask;
    logic [7:0]   spare_data;
    logic [7:0]   spare_mask;

    assign residual   = slot_residual[a_slot];
    assign spare_data = slot_spare_data[a_slot];
    assign spare_mask = slot_spare_mask[a_slot];

    // failing bits of the row beat, code bit i sits in cell i + 8
    always_comb begin
        case (a_beat)
            4'd0:    code_mask = {residual[55:0], 8'h00};
            4'd1:    code_mask = residual[56 +: 64];
            4'd2:    code_mask = residual[120 +: 64];
            4'd3:    code_mask = residual[184 +: 64];
            4'd4:    code_mask = residual[248 +: 64];
            4'd5:    code_mask = residual[312 +: 64];
            4'd6:    code_mask = residual[376 +: 64];
            4'd7:    code_mask = residual[440 +: 64];
            4'd8:    code_mask = residual[504 +: 64];
            default: code_mask = {40'h0, residual[591:568]};
        endcase
    end

    // Cells whose code bit a spare replaces are left alone, the spare is pulsed.
    always_comb begin
        for (int j = 0; j < 64; j++) begin
            logic [7:0] select;
            for (int k = 0; k < 8; k++) begin
                select[k] = a_hit[k] & (a_pos[6*k +: 6] == 6'(j));
            end
            replaced[j] = |select;
        end
    end

    always_comb begin
        beat_data = a_target;
        beat_mask = slot_spare_only[a_slot] ? 64'h0 : code_mask & ~replaced;
        if (a_beat == 4'd0) begin
            beat_data[7:0] = spare_data;
            beat_mask[7:0] = spare_mask;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (~link_up) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= 1'b1;
        end else if (wr_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            wr_data <= beat_data;
            wr_mask <= beat_mask;
        end
    end

    assign wr_valid = out_valid & link_up;

endmodule
